`timescale 1ns/1ps
// Self-checking testbench of Seginus-VRF at its ports
module seginus_vrf_tb;
  import vrf_pkg::*;
  import vrf_model::*;

  // Run selection
  string test_name;
  int seed;
  longint max_cycles;
  longint trace_from;
  longint trace_to;
  int watch_row;

  // Clocks
  real period_ns;
  real apb_period_ns;
  logic clk;
  logic pclk;

  initial begin
    period_ns = 1.0;
    apb_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd phase so that its edges never meet the core edges
  initial begin
    pclk = 1'b0;
    #(3.37);
    forever #(apb_period_ns / 2.0) pclk = ~pclk;
  end

  // Design ports
  logic                    rst_n;
  logic                    presetn;
  logic                    test_mode;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    iss_valid;
  logic                    iss_ready;
  logic [OP_BITS-1:0]      iss_op;
  logic                    opnd_valid;
  logic                    opnd_wave64;
  logic                    opnd_half;
  logic [TAG_BITS-1:0]     opnd_tag;
  logic [CTL_BITS-1:0]     opnd_ctl;
  logic                    opnd_dst_valid;
  logic                    opnd_dst_port;
  logic [8:0]              opnd_dst;
  logic [ROW_BITS-1:0]     opnd_src0;
  logic [ROW_BITS-1:0]     opnd_src1;
  logic [ROW_BITS-1:0]     opnd_src2;
  logic                    alu_wr_valid;
  logic                    alu_wr_wave64;
  logic                    alu_wr_half;
  logic [8:0]              alu_wr_reg;
  logic [LANES-1:0]        alu_wr_mask;
  logic [ROW_BITS-1:0]     alu_wr_data;
  logic                    mem_wr_valid;
  logic                    mem_wr_ready;
  logic                    mem_wr_wave64;
  logic                    mem_wr_half;
  logic [8:0]              mem_wr_reg;
  logic [LANES-1:0]        mem_wr_mask;
  logic [ROW_BITS-1:0]     mem_wr_data;
  logic                    apb_psel;
  logic                    apb_penable;
  logic                    apb_pwrite;
  logic [11:0]             apb_paddr;
  logic [31:0]             apb_pwdata;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;

  seginus_vrf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .iss_valid      (iss_valid),
    .iss_ready      (iss_ready),
    .iss_op         (iss_op),
    .opnd_valid     (opnd_valid),
    .opnd_wave64    (opnd_wave64),
    .opnd_half      (opnd_half),
    .opnd_tag       (opnd_tag),
    .opnd_ctl       (opnd_ctl),
    .opnd_dst_valid (opnd_dst_valid),
    .opnd_dst_port  (opnd_dst_port),
    .opnd_dst       (opnd_dst),
    .opnd_src0      (opnd_src0),
    .opnd_src1      (opnd_src1),
    .opnd_src2      (opnd_src2),
    .alu_wr_valid   (alu_wr_valid),
    .alu_wr_wave64  (alu_wr_wave64),
    .alu_wr_half    (alu_wr_half),
    .alu_wr_reg     (alu_wr_reg),
    .alu_wr_mask    (alu_wr_mask),
    .alu_wr_data    (alu_wr_data),
    .mem_wr_valid   (mem_wr_valid),
    .mem_wr_ready   (mem_wr_ready),
    .mem_wr_wave64  (mem_wr_wave64),
    .mem_wr_half    (mem_wr_half),
    .mem_wr_reg     (mem_wr_reg),
    .mem_wr_mask    (mem_wr_mask),
    .mem_wr_data    (mem_wr_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h018;
  localparam logic [11:0] ADDR_BIST_FAIL1 = 12'h01C;
  localparam logic [11:0] ADDR_ERROR = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5652_4601;
  localparam logic [31:0] STATUS_DRAINING = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h2;
  localparam logic [31:0] STATUS_DONE = 32'h4;
  localparam logic [31:0] STATUS_FAIL = 32'h8;

  // Ready ports low in a BIST run over an idle block
  localparam int BIST_ISS_LOW_CYCLES = 1298;
  localparam int BIST_MEM_LOW_CYCLES = 1296;

  // Traffic generators
  localparam int GEN_OFF = 0;
  localparam int GEN_RATE32 = 1;
  localparam int GEN_WAVE64 = 2;
  localparam int GEN_RANDOM = 3;
  localparam int GEN_BANK = 4;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  vrf_ref_model model;

  // Random numbers
  longint unsigned rng_state;

  function automatic int unsigned rnd32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd32() % 100) < percent;
  endfunction

  function automatic row_t random_row();
    row_t value;
    for (int l = 0; l < LANES; l++) begin
      value[32 * l +: 32] = rnd32();
    end
    return value;
  endfunction

  function automatic lane_mask_t partial_mask();
    lane_mask_t mask;
    mask = rnd32();
    if (mask == '0 || mask == '1) begin
      mask = 32'h0f0f_3c3c ^ rnd32() & 32'h00ff_0000;
    end
    return mask;
  endfunction

  // Three distinct banks in random order
  function automatic void three_banks(output bit [1:0] first, output bit [1:0] second, output bit [1:0] third);
    bit [1:0] order [4];
    for (int i = 0; i < 4; i++) begin
      order[i] = i[1:0];
    end
    for (int i = 3; i > 0; i--) begin
      int j;
      bit [1:0] swap;
      j = pick(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    first = order[0];
    second = order[1];
    third = order[2];
  endfunction

  // Core-side cycle count and sampled outputs
  longint cycle;
  event cycle_done;
  bit s_iss_ready;
  bit s_mem_ready;
  bit s_opnd_valid;
  delivery_t s_delivery;
  delivery_t last_delivery;
  bit have_last;
  longint last_delivery_cycle;

  // Reset state seen by the engines
  bit core_up;
  longint core_live_from;
  longint ready_low_until;
  longint ready_high_at;
  bit checks_armed;

  // Issue queue and offered operation
  typedef struct {
    logic [OP_BITS-1:0] op;
    longint not_before;
    bit measured;
  } issue_t;

  issue_t issue_q [$];
  issue_t issue_cur;
  bit issue_offer;
  bit [15:0] next_tag;

  // Write jobs of the ALU and the load path
  typedef struct {
    longint due;
    bit port;
    bit wave64;
    bit half;
    bit [8:0] name;
    lane_mask_t mask;
    row_t data;
    bit result;
    bit drop;
    int tag;
  } write_t;

  write_t alu_q [$];
  write_t mem_q [$];
  write_t alu_cur;
  write_t mem_cur;
  bit alu_drive;
  bit mem_offer;

  // Answer policy
  int alu_delay_min;
  int alu_delay_max;
  int mem_delay_min;
  int mem_delay_max;
  int long_delay_pct;
  int long_delay_max;
  int mask_full_pct;
  int mask_zero_pct;
  int alias_pct;
  int delay_by_tag [int];
  lane_mask_t mask_by_tag [int];
  bit hold_by_tag [int];

  // Initialization writes in idle cycles; ALU ones keep off a bank the ALU has filled for 12 cycles
  int alu_bank_streak [4];
  int alu_init_pct;
  int mem_init_pct;
  int init_index_low;
  int init_index_high;
  bit [3:0] init_banks;
  bit mem_init_other_bank;
  bit protect [PHYS_ROWS];

  // Generator settings
  int gen_mode;
  int gen_left;
  bit gen_measure;
  int bubble_pct;
  int dst_pointer;
  int wave64_pct;
  int src_pct;
  int dst_pct;
  int mem_dst_pct;
  int raw_pct;
  int waw_pct;
  int same_row_pct;
  int random_index_high;
  int bank_load_pct;
  int bank_src_pct;
  bit [8:0] recent_dst [$];

  // Per-tag history for directed cases
  longint take_of_tag [int];
  longint delivery_of_tag [int];
  longint result_of_tag [int];

  // Return-ready bookkeeping
  bit ready_history [16];
  longint ready_history_cycle [16];
  longint mem_check_off_until;
  longint mem_take_last;
  longint mem_take_before;
  bit mem_check_hold;
  int mem_low_streak;
  int mem_low_limit;
  int mem_low_worst;

  // BIST end seen at the issue port
  bit bist_ready_watch;

  // Virus window and its write activity
  real virus_from_ns;
  real virus_to_ns;
  int window_cycles;
  int window_alu_writes;
  int window_mem_writes;

  // APB master
  int apb_phase;
  bit apb_active;
  realtime apb_access_ns;

  // The core as the APB side sees it, out of reset from the third pclk edge after the core's
  // own reset ends at the second clk edge after rst_n rises
  int core_edges_up;
  int apb_edges_up;
  bit core_up_apb;
  realtime core_up_apb_ns;

  //--------------------------------------------------------------------------
  // Operation building
  //--------------------------------------------------------------------------

  function automatic issue_t new_issue(bit wave64, bit [2:0] src_en, bit dst_en, bit dst_port,
                                       bit [8:0] src0, bit [8:0] src1, bit [8:0] src2, bit [8:0] dst,
                                       longint not_before);
    issue_t item;
    bit [63:0] ctl;
    ctl = {rnd32(), rnd32()};
    item.op = make_op(wave64, src_en, dst_en, dst_port, src0, src1, src2, dst, next_tag, ctl);
    item.not_before = not_before;
    item.measured = 1'b0;
    next_tag++;
    return item;
  endfunction

  function automatic bit [15:0] push_op(bit wave64, bit [2:0] src_en, bit dst_en, bit dst_port,
                                        bit [8:0] src0, bit [8:0] src1, bit [8:0] src2, bit [8:0] dst,
                                        longint not_before);
    issue_t item;
    item = new_issue(wave64, src_en, dst_en, dst_port, src0, src1, src2, dst, not_before);
    issue_q.push_back(item);
    return op_tag(item.op);
  endfunction

  function automatic bit queued_init(bit [8:0] row);
    if (mem_offer && !mem_cur.result && phys_row(mem_cur.wave64, mem_cur.half, mem_cur.name) == row) begin
      return 1'b1;
    end
    foreach (mem_q[i]) begin
      if (!mem_q[i].result && phys_row(mem_q[i].wave64, mem_q[i].half, mem_q[i].name) == row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A row that reads cleanly: no result owed and none taken this cycle
  function automatic bit row_quiet(bit [8:0] row);
    model.now = cycle;
    return !model.row_busy(row) && !model.row_recent_result(row) && model.last_result[row] < cycle - 1;
  endfunction

  // Conflict-free wave32 operation, sources outside the destination rows
  function automatic issue_t gen_rate32();
    bit [1:0] bank [3];
    bit [8:0] src [3];
    bit [8:0] dst;
    three_banks(bank[0], bank[1], bank[2]);
    for (int k = 0; k < 3; k++) begin
      src[k] = make_row(bank[k], 7'(pick(0, 95)));
    end
    if (chance(30)) begin
      bit [8:0] candidate;
      candidate = make_row(bank[2], 7'(pick(96, 127)));
      if (row_quiet(candidate)) begin
        src[2] = candidate;
      end
    end
    dst = make_row(2'(dst_pointer % 4), 7'(96 + (dst_pointer / 4) % 32));
    dst_pointer++;
    return new_issue(1'b0, 3'b111, 1'b1, PORT_ALU, wave32_name(src[0]), wave32_name(src[1]),
                     wave32_name(src[2]), wave32_name(dst), 0);
  endfunction

  // Conflict-free wave64 operation touching every bank over its two passes
  function automatic issue_t gen_wave64();
    bit [1:0] bank [3];
    bit [8:0] name [3];
    bit [8:0] dst;
    three_banks(bank[0], bank[1], bank[2]);
    for (int k = 0; k < 3; k++) begin
      name[k] = {rnd32() % 2 == 1, 2'b00, 4'(pick(0, 15)), bank[k]};
    end
    dst = {rnd32() % 2 == 1, 8'(64 + dst_pointer % 64)};
    dst_pointer++;
    return new_issue(1'b1, 3'b111, 1'b1, PORT_ALU, name[0], name[1], name[2], dst, 0);
  endfunction

  function automatic bit [8:0] name_for(bit wave64, bit [8:0] row);
    return wave64 ? wave64_name(row, rnd32() % 2 == 1) : wave32_name(row);
  endfunction

  // Random traffic with conflicts, dependencies and every field in use
  function automatic issue_t gen_random();
    bit wave64;
    bit [2:0] src_en;
    bit [8:0] row [3];
    bit [8:0] dst_row;
    bit dst_en;
    bit dst_port;
    wave64 = chance(wave64_pct);
    for (int k = 0; k < 3; k++) begin
      src_en[k] = chance(src_pct);
      if (k > 0 && chance(same_row_pct)) begin
        row[k] = row[k - 1];
      end else if (recent_dst.size() != 0 && chance(raw_pct)) begin
        row[k] = recent_dst[pick(0, recent_dst.size() - 1)];
      end else begin
        row[k] = make_row(2'(pick(0, 3)), 7'(pick(0, random_index_high)));
      end
    end
    dst_en = chance(dst_pct);
    dst_port = chance(mem_dst_pct) ? PORT_MEM : PORT_ALU;
    if (recent_dst.size() != 0 && chance(waw_pct)) begin
      dst_row = recent_dst[pick(0, recent_dst.size() - 1)];
    end else begin
      dst_row = make_row(2'(pick(0, 3)), 7'(pick(0, random_index_high)));
    end
    for (int tries = 0; tries < 8 && queued_init(dst_row); tries++) begin
      dst_row = make_row(2'(pick(0, 3)), 7'(pick(0, random_index_high)));
    end
    if (queued_init(dst_row)) begin
      dst_en = 1'b0;
    end
    if (dst_en) begin
      recent_dst.push_back(dst_row);
      if (recent_dst.size() > 12) begin
        void'(recent_dst.pop_front());
      end
    end
    return new_issue(wave64, src_en, dst_en, dst_port, name_for(wave64, row[0]), name_for(wave64, row[1]),
                     name_for(wave64, row[2]), name_for(wave64, dst_row), 0);
  endfunction

  // Wave32 stream whose results all go to bank 1
  function automatic issue_t gen_bank();
    bit [8:0] src [3];
    bit [8:0] dst;
    bit [1:0] others [3];
    bit port;
    others[0] = 2'd0;
    others[1] = 2'd2;
    others[2] = 2'd3;
    for (int k = 0; k < 3; k++) begin
      src[k] = make_row(others[k], 7'(pick(0, 31)));
    end
    if (chance(bank_src_pct)) begin
      src[pick(0, 2)] = make_row(2'd1, 7'(pick(0, 127)));
    end
    dst = make_row(2'd1, 7'(dst_pointer % 64));
    dst_pointer++;
    port = chance(bank_load_pct) ? PORT_MEM : PORT_ALU;
    return new_issue(1'b0, 3'b111, 1'b1, port, wave32_name(src[0]), wave32_name(src[1]), wave32_name(src[2]),
                     wave32_name(dst), 0);
  endfunction

  //--------------------------------------------------------------------------
  // Write engines
  //--------------------------------------------------------------------------

  function automatic lane_mask_t policy_mask();
    int draw;
    draw = pick(0, 99);
    if (draw < mask_zero_pct) return '0;
    if (draw < mask_zero_pct + mask_full_pct) return '1;
    return partial_mask();
  endfunction

  function automatic write_t init_job(bit port, bit [8:0] row, lane_mask_t mask, longint due);
    write_t job;
    job.due = due;
    job.port = port;
    if (chance(alias_pct)) begin
      job.wave64 = 1'b1;
      job.half = row[0];
      job.name = wave64_name(row, rnd32() % 2 == 1);
    end else begin
      job.wave64 = 1'b0;
      job.half = rnd32() % 2 == 1;
      job.name = wave32_name(row);
    end
    job.mask = mask;
    job.data = random_row();
    job.result = 1'b0;
    job.drop = 1'b0;
    job.tag = -1;
    return job;
  endfunction

  function automatic void queue_init(bit port, bit [8:0] row, lane_mask_t mask, longint due);
    write_t job;
    job = init_job(port, row, mask, due);
    if (port == PORT_ALU) alu_q.push_back(job);
    else mem_q.push_back(job);
  endfunction

  // Destination answer for a delivered pass
  function automatic void answer(delivery_t seen);
    write_t job;
    int delay;
    bit [8:0] row;
    job.port = seen.dst_port;
    job.wave64 = seen.wave64;
    job.half = seen.half;
    job.name = seen.dst;
    if (chance(alias_pct)) begin
      row = phys_row(seen.wave64, seen.half, seen.dst);
      if (chance(50)) begin
        job.wave64 = 1'b0;
        job.half = rnd32() % 2 == 1;
        job.name = wave32_name(row);
      end else begin
        job.wave64 = 1'b1;
        job.half = row[0];
        job.name = wave64_name(row, rnd32() % 2 == 1);
      end
    end
    if (delay_by_tag.exists(seen.tag)) begin
      delay = delay_by_tag[seen.tag];
    end else if (chance(long_delay_pct)) begin
      delay = pick(1, long_delay_max);
    end else if (seen.dst_port == PORT_MEM) begin
      delay = pick(mem_delay_min, mem_delay_max);
    end else begin
      delay = pick(alu_delay_min, alu_delay_max);
    end
    job.due = hold_by_tag.exists(seen.tag) ? NEVER : cycle + delay;
    job.mask = mask_by_tag.exists(seen.tag) ? mask_by_tag[seen.tag] : policy_mask();
    job.data = random_row();
    job.result = 1'b1;
    job.drop = 1'b0;
    job.tag = seen.tag;
    if (job.port == PORT_ALU) alu_q.push_back(job);
    else mem_q.push_back(job);
  endfunction

  function automatic void release_tag(int tag);
    hold_by_tag.delete(tag);
    foreach (alu_q[i]) begin
      if (alu_q[i].tag == tag && alu_q[i].due == NEVER) alu_q[i].due = cycle;
    end
    foreach (mem_q[i]) begin
      if (mem_q[i].tag == tag && mem_q[i].due == NEVER) mem_q[i].due = cycle;
    end
  endfunction

  // Oldest due job, results ahead of other writes
  function automatic int due_job(ref write_t queue [$], input bit live);
    int found;
    found = -1;
    foreach (queue[i]) begin
      if (queue[i].due <= cycle && (live || queue[i].drop)) begin
        if (queue[i].result) return i;
        if (found < 0) found = i;
      end
    end
    return found;
  endfunction

  function automatic int choose_init_row(int avoid_bank, bit for_alu);
    for (int tries = 0; tries < 12; tries++) begin
      bit [1:0] bank;
      bit [8:0] row;
      bank = 2'(pick(0, 3));
      if (!init_banks[bank] || int'(bank) == avoid_bank) continue;
      if (for_alu && alu_bank_streak[bank] >= 12) continue;
      row = make_row(bank, 7'(pick(init_index_low, init_index_high)));
      if (protect[row] || model.row_busy(row) || queued_init(row)) continue;
      if (issue_offer && issue_cur.op[OP_DST_EN]
          && (phys_row(issue_cur.op[OP_WAVE64], 1'b0, op_dst(issue_cur.op)) == row
              || phys_row(issue_cur.op[OP_WAVE64], 1'b1, op_dst(issue_cur.op)) == row)) continue;
      return int'(row);
    end
    return -1;
  endfunction

  function automatic void drive_issue();
    if (!issue_offer) begin
      if (issue_q.size() != 0) begin
        if (issue_q[0].not_before <= cycle) begin
          issue_cur = issue_q.pop_front();
          issue_offer = 1'b1;
        end
      end else if (gen_mode != GEN_OFF && gen_left != 0 && !chance(bubble_pct)) begin
        case (gen_mode)
          GEN_RATE32: issue_cur = gen_rate32();
          GEN_WAVE64: issue_cur = gen_wave64();
          GEN_BANK: issue_cur = gen_bank();
          default: issue_cur = gen_random();
        endcase
        issue_cur.measured = gen_measure;
        issue_offer = 1'b1;
        if (gen_left > 0) gen_left--;
      end
    end
    iss_valid = issue_offer;
    if (issue_offer) begin
      iss_op = issue_cur.op;
    end
  endfunction

  function automatic void drive_alu();
    int index;
    bit live;
    live = rst_n && core_up && cycle >= core_live_from;
    alu_drive = 1'b0;
    index = due_job(alu_q, live);
    if (index >= 0) begin
      alu_cur = alu_q[index];
      alu_q.delete(index);
      alu_drive = 1'b1;
    end else if (live && alu_init_pct != 0 && chance(alu_init_pct)) begin
      int row;
      row = choose_init_row(-1, 1'b1);
      if (row >= 0) begin
        alu_cur = init_job(PORT_ALU, 9'(row), chance(80) ? '1 : policy_mask(), cycle);
        alu_drive = 1'b1;
      end
    end
    alu_wr_valid = alu_drive;
    if (alu_drive) begin
      alu_wr_wave64 = alu_cur.wave64;
      alu_wr_half = alu_cur.half;
      alu_wr_reg = alu_cur.name;
      alu_wr_mask = alu_cur.mask;
      alu_wr_data = alu_cur.data;
    end
  endfunction

  function automatic void drive_mem();
    bit live;
    live = rst_n && core_up && cycle >= core_live_from;
    if (!mem_offer && live) begin
      int index;
      index = due_job(mem_q, 1'b1);
      if (index >= 0) begin
        mem_cur = mem_q[index];
        mem_q.delete(index);
        mem_offer = 1'b1;
      end else if (mem_init_pct != 0 && chance(mem_init_pct)) begin
        int row;
        int avoid;
        avoid = -1;
        if (mem_init_other_bank && alu_drive) begin
          avoid = int'(row_bank(phys_row(alu_cur.wave64, alu_cur.half, alu_cur.name)));
        end
        row = choose_init_row(avoid, 1'b0);
        if (row >= 0) begin
          mem_cur = init_job(PORT_MEM, 9'(row), chance(80) ? '1 : policy_mask(), cycle);
          mem_offer = 1'b1;
        end
      end
    end
    mem_wr_valid = mem_offer;
    if (mem_offer) begin
      mem_wr_wave64 = mem_cur.wave64;
      mem_wr_half = mem_cur.half;
      mem_wr_reg = mem_cur.name;
      mem_wr_mask = mem_cur.mask;
      mem_wr_data = mem_cur.data;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Failure and end of run
  //--------------------------------------------------------------------------

  function automatic void check(bit condition, string message);
    if (!condition) begin
      model.now = cycle;
      model.fail(message);
    end
  endfunction

  function automatic void summary();
    $display("STAT passes %0d eligible %0d conflict %0d pending %0d racing-or-behind-return %0d results %0d init-writes %0d",
             model.passes_delivered, model.passes_eligible, model.passes_conflict, model.passes_pending,
             model.passes_racing, model.results_taken, model.init_writes);
    $display("STAT largest latency: eligible %0d, racing or behind a return %0d, waiting on a result %0d; longest mem_wr_ready low %0d",
             model.max_latency, model.max_racing_latency, model.max_wait_latency, mem_low_worst);
    $display("STAT operand lanes compared against undefined rows and skipped: %0d", model.skip_lanes);
    if (model.passes_eligible != 0) begin
      $display("FIGURE operand_latency_cycles %0d", model.max_latency);
    end
    $display("FIGURE cycles %0d", cycle);
  endfunction

  function automatic void abort_run(string message);
    check(1'b0, message);
    $display("ERROR cycle %0d: %s", cycle, message);
    summary();
    $display("first error: %s", model.first_error);
    $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    $finish;
  endfunction

  task automatic finish_run();
    check(model.unanswered() == 0, $sformatf("%0d delivered destinations never got their result", model.unanswered()));
    summary();
    if (model.errors != 0) begin
      $display("first error: %s", model.first_error);
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Falling edge: sample outputs, check them, drive the next inputs
  //--------------------------------------------------------------------------

  always @(negedge clk) begin
    s_iss_ready = iss_ready;
    s_mem_ready = mem_wr_ready;
    s_opnd_valid = opnd_valid;
    s_delivery.wave64 = opnd_wave64;
    s_delivery.half = opnd_half;
    s_delivery.tag = opnd_tag;
    s_delivery.ctl = opnd_ctl;
    s_delivery.dst_valid = opnd_dst_valid;
    s_delivery.dst_port = opnd_dst_port;
    s_delivery.dst = opnd_dst;
    s_delivery.src[0] = opnd_src0;
    s_delivery.src[1] = opnd_src1;
    s_delivery.src[2] = opnd_src2;

    // Ready and valid in reset
    if (!rst_n) begin
      check(!iss_ready && !mem_wr_ready && !opnd_valid,
            $sformatf("iss_ready %b mem_wr_ready %b opnd_valid %b while rst_n is low", iss_ready, mem_wr_ready, opnd_valid));
    end else if (cycle < ready_low_until) begin
      check(!iss_ready && !mem_wr_ready,
            "iss_ready or mem_wr_ready high before the second edge after rst_n rose");
    end
    if (rst_n && cycle == ready_high_at) begin
      check(iss_ready && mem_wr_ready,
            "iss_ready and mem_wr_ready must be high after the second edge after rst_n rose");
    end

    // Control outputs known after reset
    if (checks_armed && rst_n) begin
      check(!$isunknown({iss_ready, mem_wr_ready, opnd_valid}), "unknown ready or valid output");
      if (opnd_valid) begin
        check(!$isunknown({opnd_wave64, opnd_half, opnd_tag, opnd_ctl, opnd_dst_valid, opnd_dst_port, opnd_dst}),
              "unknown operand control output on a delivery");
      end
    end

    // Control outputs are zero after a core reset until the first delivery
    if (rst_n && core_up && cycle >= ready_high_at && !have_last && !opnd_valid) begin
      check({opnd_wave64, opnd_half, opnd_tag, opnd_ctl, opnd_dst_valid, opnd_dst_port, opnd_dst} == '0,
            "operand control outputs not zero after the core reset");
    end

    // Operand outputs hold between deliveries
    if (rst_n && !opnd_valid && have_last) begin
      check(s_delivery.wave64 == last_delivery.wave64 && s_delivery.half == last_delivery.half
            && s_delivery.tag == last_delivery.tag && s_delivery.ctl == last_delivery.ctl
            && s_delivery.dst_valid == last_delivery.dst_valid && s_delivery.dst_port == last_delivery.dst_port
            && s_delivery.dst == last_delivery.dst && s_delivery.src[0] == last_delivery.src[0]
            && s_delivery.src[1] == last_delivery.src[1] && s_delivery.src[2] == last_delivery.src[2],
            "opnd_* outputs changed while opnd_valid was low");
    end
    if (rst_n && core_up && opnd_valid) begin
      last_delivery = s_delivery;
      have_last = 1'b1;
    end

    drive_issue();
    drive_alu();
    drive_mem();
  end

  //--------------------------------------------------------------------------
  // Rising edge: transfers of the edge in the model, in the order the interface fixes
  //--------------------------------------------------------------------------

  always @(posedge clk) begin
    model.now = cycle;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("TRACE %0d rst %b iss %b/%b op %h | opnd %b tag %h h%b | alu %b row %0d.%0d m %h | mem %b/%b row %0d.%0d m %h | held %0d",
               cycle, rst_n, issue_offer, s_iss_ready, issue_cur.op[63:0], s_opnd_valid, s_delivery.tag, s_delivery.half,
               alu_drive, row_bank(phys_row(alu_cur.wave64, alu_cur.half, alu_cur.name)),
               phys_row(alu_cur.wave64, alu_cur.half, alu_cur.name) & 9'h7f, alu_cur.mask,
               mem_offer, s_mem_ready, row_bank(phys_row(mem_cur.wave64, mem_cur.half, mem_cur.name)),
               phys_row(mem_cur.wave64, mem_cur.half, mem_cur.name) & 9'h7f, mem_cur.mask, model.held_max(cycle - 1, cycle - 1));
    end
    if (rst_n) begin
      if (s_opnd_valid) begin
        model.deliver(s_delivery);
        if (!delivery_of_tag.exists(s_delivery.tag)) begin
          delivery_of_tag[s_delivery.tag] = cycle;
        end
        last_delivery_cycle = cycle;
        if (model.measured_first == cycle && virus_from_ns == 0.0) begin
          virus_from_ns = $realtime;
        end
        if (model.measured_last == cycle) begin
          virus_to_ns = $realtime;
        end
        if (s_delivery.dst_valid) begin
          answer(s_delivery);
        end
      end

      if (gen_measure && model.measured_first >= 0) begin
        window_cycles++;
        if (mem_offer && s_mem_ready) window_mem_writes++;
        if (alu_drive) window_alu_writes++;
      end
      if (watch_row >= 0 && mem_offer && s_mem_ready && phys_row(mem_cur.wave64, mem_cur.half, mem_cur.name) == watch_row) begin
        $display("WATCH %0d memory %s tag %0h mask %h lane0 %h", cycle, mem_cur.result ? "result" : "init", mem_cur.tag,
                 mem_cur.mask, mem_cur.data[31:0]);
      end
      if (watch_row >= 0 && alu_drive && phys_row(alu_cur.wave64, alu_cur.half, alu_cur.name) == watch_row) begin
        $display("WATCH %0d ALU %s tag %0h mask %h lane0 %h drop %0d", cycle, alu_cur.result ? "result" : "init", alu_cur.tag,
                 alu_cur.mask, alu_cur.data[31:0], alu_cur.drop);
      end
      if (mem_offer && s_mem_ready) begin
        void'(model.take_write(PORT_MEM, mem_cur.wave64, mem_cur.half, mem_cur.name, mem_cur.mask, mem_cur.data));
        mem_take_before = mem_take_last;
        mem_take_last = cycle;
        if (mem_cur.result) begin
          result_of_tag[mem_cur.tag] = cycle;
        end
        mem_offer = 1'b0;
      end
      if (alu_drive && !alu_cur.drop && core_up && cycle >= core_live_from) begin
        void'(model.take_write(PORT_ALU, alu_cur.wave64, alu_cur.half, alu_cur.name, alu_cur.mask, alu_cur.data));
        if (alu_cur.result) begin
          result_of_tag[alu_cur.tag] = cycle;
        end
      end

      if (watch_row >= 0) begin
        foreach (model.open[i]) begin
          if (model.open[i].alt_data.size() != 0) begin
            $display("WATCH %0d open tag %0h alternatives %0d", cycle, op_tag(model.open[i].op),
                     model.open[i].alt_data.size());
          end
        end
      end

      if (bist_ready_watch && s_iss_ready) begin
        model.bist_done();
        bist_ready_watch = 1'b0;
      end

      if (issue_offer && s_iss_ready) begin
        void'(model.take_op(issue_cur.op, issue_cur.measured));
        take_of_tag[op_tag(issue_cur.op)] = cycle;
        issue_offer = 1'b0;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (alu_drive && row_bank(phys_row(alu_cur.wave64, alu_cur.half, alu_cur.name)) == bank[1:0]) begin
        alu_bank_streak[bank]++;
      end else begin
        alu_bank_streak[bank] = 0;
      end
    end
    alu_drive = 1'b0;
    model.end_cycle();

    // mem_wr_ready must be high while no return is held; judged a few cycles late
    ready_history[cycle % 16] = s_mem_ready;
    ready_history_cycle[cycle % 16] = cycle;
    if (cycle > mem_check_off_until + 12 && !mem_check_hold && rst_n) begin
      longint judged;
      judged = cycle - 4;
      if (ready_history_cycle[judged % 16] == judged && !ready_history[judged % 16]
          && model.held_max(judged - 4, cycle) == 0) begin
        check(1'b0, $sformatf("mem_wr_ready low in cycle %0d although no return was held around it", judged));
      end
    end

    // Returns must keep moving
    if (rst_n && mem_offer && !s_mem_ready && !mem_check_hold) begin
      mem_low_streak++;
      if (mem_low_streak > mem_low_worst) mem_low_worst = mem_low_streak;
      if (mem_low_streak > mem_low_limit) begin
        check(1'b0, $sformatf("memory return offered for %0d cycles without mem_wr_ready", mem_low_streak));
        mem_low_streak = 0;
      end
    end else begin
      mem_low_streak = 0;
    end

    // Watchdogs
    if (cycle > max_cycles) begin
      abort_run($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    end
    if (model.open.size() != 0 && cycle - last_delivery_cycle > 3000) begin
      abort_run($sformatf("watchdog: %0d passes outstanding and none delivered for 3000 cycles", model.open.size()));
    end

    cycle++;
    ->cycle_done;
  end

  // Core reset end, counted on both clocks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges_up = 0;
    end else if (core_edges_up < 2) begin
      core_edges_up++;
    end
  end

  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_edges_up = 0;
      core_up_apb = 1'b0;
    end else if (core_edges_up == 2 && !core_up_apb) begin
      apb_edges_up++;
      if (apb_edges_up == 3) begin
        core_up_apb = 1'b1;
        core_up_apb_ns = $realtime;
      end
    end
  end

  // APB ready in APB reset
  always @(negedge pclk) begin
    if (!presetn && apb_pready) begin
      check(1'b0, "apb_pready high while presetn is low");
    end
  end

  //--------------------------------------------------------------------------
  // Sequencing helpers
  //--------------------------------------------------------------------------

  task automatic step(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(cycle_done);
  endtask

  function automatic bit tb_idle();
    return issue_q.size() == 0 && !issue_offer && model.idle() && alu_q.size() == 0 && mem_q.size() == 0
           && !mem_offer;
  endfunction

  task automatic wait_idle(int limit);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 6) begin
      step(1);
      quiet = tb_idle() ? quiet + 1 : 0;
      if (cycle - start > limit) begin
        abort_run($sformatf("not idle after %0d cycles: %0d passes open, %0d results owed, %0d/%0d writes queued",
                            limit, model.open.size(), model.owed_results(), alu_q.size(), mem_q.size()));
      end
    end
  endtask

  task automatic wait_tag(ref longint table_of_tag [int], input int tag, input int limit);
    longint start;
    start = cycle;
    while (!table_of_tag.exists(tag)) begin
      step(1);
      if (cycle - start > limit) begin
        abort_run($sformatf("tag %0h did not reach the awaited step within %0d cycles", tag, limit));
      end
    end
  endtask

  // Every row written once with random data through both ports
  task automatic init_all_rows();
    for (int n = 0; n < PHYS_ROWS; n++) begin
      queue_init(n % 2 == 1 ? PORT_MEM : PORT_ALU, make_row(2'(n % 4), 7'(n / 4)), '1, cycle);
    end
    wait_idle(2000);
  endtask

  // Read every row back through wave32 passes without conflicts
  task automatic read_back();
    for (int op = 0; op * 3 < PHYS_ROWS; op++) begin
      bit [8:0] name [3];
      for (int k = 0; k < 3; k++) begin
        int n;
        n = (op * 3 + k) % PHYS_ROWS;
        name[k] = wave32_name(make_row(2'(n % 4), 7'(n / 4)));
      end
      void'(push_op(1'b0, 3'b111, 1'b0, PORT_ALU, name[0], name[1], name[2], 9'd0, cycle));
    end
    wait_idle(3000);
  endtask

  task automatic read_rows(bit [8:0] first, bit [8:0] second, bit [8:0] third);
    void'(push_op(1'b0, 3'b111, 1'b0, PORT_ALU, wave32_name(first), wave32_name(second), wave32_name(third),
                  9'd0, cycle));
  endtask

  // Clean wave32 sources in three banks other than the one given
  function automatic void clean_sources(int avoid_bank, output bit [8:0] first, output bit [8:0] second,
                                        output bit [8:0] third);
    bit [8:0] picked [3];
    int count;
    count = 0;
    for (int bank = 0; bank < 4 && count < 3; bank++) begin
      if (bank != avoid_bank) begin
        picked[count] = make_row(2'(bank), 7'(pick(0, 31)));
        count++;
      end
    end
    first = picked[0];
    second = picked[1];
    third = picked[2];
  endfunction

  function automatic void set_policy_defaults();
    alu_delay_min = 1;
    alu_delay_max = 4;
    mem_delay_min = 1;
    mem_delay_max = 6;
    long_delay_pct = 0;
    long_delay_max = 40;
    mask_full_pct = 70;
    mask_zero_pct = 0;
    alias_pct = 20;
    alu_init_pct = 0;
    mem_init_pct = 0;
    init_index_low = 0;
    init_index_high = 127;
    init_banks = 4'hf;
    mem_init_other_bank = 1'b0;
    gen_mode = GEN_OFF;
    gen_left = -1;
    gen_measure = 1'b0;
    bubble_pct = 0;
    wave64_pct = 30;
    src_pct = 85;
    dst_pct = 85;
    mem_dst_pct = 30;
    raw_pct = 30;
    waw_pct = 15;
    same_row_pct = 10;
    random_index_high = 31;
    bank_load_pct = 0;
    bank_src_pct = 0;
    mem_low_limit = 400;
  endfunction

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted,
                              output int access_cycles);
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    access_cycles = 0;
    wait (!apb_active);
    apb_active = 1'b1;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      apb_active = 1'b0;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_phase = 1;
    @(posedge pclk);
    apb_access_ns = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_phase = 2;
    forever begin
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      access_cycles++;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        break;
      end
      if (access_cycles > 200) begin
        abort_run($sformatf("APB %s of 0x%03h not completed after 200 cycles", write ? "write" : "read", addr));
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_phase = 0;
    apb_active = 1'b0;
  endtask

  // Access that must complete, with the expected error and, for a read, data
  task automatic apb_expect(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input bit expect_error, input int expect_cycles);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    apb_transfer(write, addr, data, rdata, error, aborted, cycles);
    check(!aborted, $sformatf("APB access to 0x%03h aborted", addr));
    check(error == expect_error, $sformatf("APB %s of 0x%03h: pslverr %0d, expected %0d", write ? "write" : "read",
                                           addr, error, expect_error));
    if (!write && !expect_error) begin
      check(rdata == data, $sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h", addr, rdata, data));
    end
    if (expect_cycles != 0) begin
      check(cycles == expect_cycles, $sformatf("APB access to 0x%03h completed after %0d access cycles, expected %0d",
                                               addr, cycles, expect_cycles));
    end
  endtask

  task automatic apb_read_value(input logic [11:0] addr, output logic [31:0] value);
    bit error;
    bit aborted;
    int cycles;
    apb_transfer(1'b0, addr, 32'h0, value, error, aborted, cycles);
    check(!aborted && !error, $sformatf("APB read of 0x%03h failed (pslverr %0d)", addr, error));
  endtask

  // Poll BIST_STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      apb_read_value(ADDR_BIST_STATUS, status);
      if ((status & mask) == value) break;
      if (cycle - start > limit) begin
        abort_run($sformatf("BIST_STATUS 0x%08h did not reach 0x%08h under mask 0x%08h in %0d cycles",
                            status, value, mask, limit));
      end
    end
  endtask

  // Waits for a pclk edge counted from the end of the core's own reset. An access started
  // after edge n begins its access phase at edge n + 1.
  task automatic wait_core_reset_edge(int edge_count);
    wait (core_up_apb || apb_edges_up >= edge_count);
  endtask

  // Core registers are used only once the APB side sees the core out of reset
  task automatic wait_core_up_apb();
    wait (core_up_apb);
  endtask

  // A core-register read near a core reset release must end with pslverr exactly when its
  // access phase began before the APB side saw the core out of reset, and read zero otherwise
  task automatic apb_read_after_core_reset(logic [11:0] addr);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    bit early;
    apb_transfer(1'b0, addr, 32'h0, rdata, error, aborted, cycles);
    early = !core_up_apb || apb_access_ns < core_up_apb_ns;
    check(!aborted && error == early && (error || rdata == 32'h0),
          $sformatf("read of 0x%03h with its access phase from %0.2f ns, the core out of reset for the APB side from %0.2f ns: pslverr %0d, data 0x%08h",
                    addr, apb_access_ns, core_up_apb_ns, error, rdata));
  endtask

  // Cycles of iss_ready low from a BIST start, and of mem_wr_ready low among them
  task automatic bist_ready_gaps(output int iss_low, output int mem_low);
    longint start;
    iss_low = 0;
    mem_low = 0;
    start = cycle;
    while (s_iss_ready) begin
      step(1);
      if (cycle - start > 400) begin
        abort_run("iss_ready did not fall after a BIST start");
      end
    end
    while (!s_iss_ready) begin
      iss_low++;
      if (!s_mem_ready) mem_low++;
      step(1);
      if (cycle - start > 4000) begin
        abort_run("iss_ready still low 4000 cycles after a BIST start");
      end
    end
    check(s_mem_ready, "mem_wr_ready still low when iss_ready rose at the end of a BIST run");
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  function automatic int reset_hold_cycles();
    int for_apb;
    for_apb = int'(2.0 * apb_period_ns / period_ns) + 2;
    return for_apb > 17 ? for_apb : 17;
  endfunction

  // Core reset asserted between edges; everything owed is discarded as the interface requires
  task automatic core_reset_assert();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    model.now = cycle;
    model.core_reset();
    core_up = 1'b0;
    have_last = 1'b0;
    mem_check_off_until = NEVER;
    bist_ready_watch = 1'b0;
    for (int i = alu_q.size() - 1; i >= 0; i--) begin
      if (alu_q[i].result) alu_q.delete(i);
    end
    for (int i = mem_q.size() - 1; i >= 0; i--) begin
      if (mem_q[i].result) mem_q.delete(i);
    end
    if (mem_offer && mem_cur.result) begin
      mem_offer = 1'b0;
    end
    hold_by_tag.delete();
    #(0.01);
    check(!iss_ready && !mem_wr_ready && !opnd_valid, "iss_ready, mem_wr_ready or opnd_valid still high just after rst_n fell");
  endtask

  // Release between edges; ports open at the second edge after it
  task automatic core_reset_release();
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    ready_low_until = cycle + 2;
    ready_high_at = cycle + 2;
    core_live_from = cycle + 2;
    core_up = 1'b1;
    mem_check_off_until = cycle + 4;
    last_delivery_cycle = cycle;
  endtask

  task automatic apb_reset_pulse(int hold_ns);
    presetn = 1'b0;
    #(0.01);
    check(!apb_pready, "apb_pready still high just after presetn fell");
    #(hold_ns);
    @(posedge pclk);
    #(2.3);
    presetn = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained conflict-free wave32 stream
  task automatic run_wave32_rate();
    init_all_rows();
    alu_delay_min = 1;
    alu_delay_max = 4;
    mask_full_pct = 70;
    gen_measure = 1'b1;
    gen_left = 4200;
    gen_mode = GEN_RATE32;
    wait (gen_left == 0);
    gen_mode = GEN_OFF;
    gen_measure = 1'b0;
    wait_idle(2000);
    read_back();
    check(model.ops_measured >= 4000, $sformatf("only %0d measured operations", model.ops_measured));
    check(model.ops_measured_unclean == 0,
          $sformatf("%0d measured passes met a conflict or a pending row", model.ops_measured_unclean));
    $display("FIGURE wave32_per_kcycle %0d", model.rate_per_kcycle());
  endtask

  // Power virus: back-to-back wave64 reads of three banks per pass, both write ports every cycle
  task automatic run_virus();
    init_all_rows();
    alu_delay_min = 1;
    alu_delay_max = 1;
    mask_full_pct = 100;
    alias_pct = 0;
    alu_init_pct = 100;
    mem_init_pct = 100;
    init_index_low = 64;
    init_index_high = 127;
    mem_init_other_bank = 1'b1;
    mem_low_limit = 1;
    gen_measure = 1'b1;
    gen_left = 4100;
    gen_mode = GEN_WAVE64;
    wait (gen_left == 0);
    gen_mode = GEN_OFF;
    gen_measure = 1'b0;
    alu_init_pct = 0;
    mem_init_pct = 0;
    wait_idle(2000);
    mem_low_limit = 400;
    read_back();
    check(model.ops_measured >= 4000, $sformatf("only %0d measured operations", model.ops_measured));
    check(model.ops_measured_unclean == 0,
          $sformatf("%0d measured passes met a conflict or a pending row", model.ops_measured_unclean));
    $display("FIGURE wave64_per_kcycle %0d", model.rate_per_kcycle());
    $display("NOTE virus window: %0d cycles, ALU writes in %0d, memory returns in %0d", window_cycles,
             window_alu_writes, window_mem_writes);
    check(window_alu_writes == window_cycles && window_mem_writes == window_cycles,
          "both write ports must write in every cycle of the virus window");
    $display("FIGURE virus_from_ns %0d", longint'(virus_from_ns));
    $display("FIGURE virus_to_ns %0d", longint'(virus_to_ns));
  endtask

  // Random traffic with conflicts, dependencies, zero masks and racing initialization
  task automatic run_random();
    init_all_rows();
    alu_delay_min = 1;
    alu_delay_max = 10;
    mem_delay_min = 1;
    mem_delay_max = 16;
    long_delay_pct = 4;
    long_delay_max = 60;
    mask_full_pct = 50;
    mask_zero_pct = 15;
    alias_pct = 30;
    alu_init_pct = 6;
    mem_init_pct = 6;
    init_index_high = 31;
    bubble_pct = 10;
    if (seed % 2 == 0) begin
      wave64_pct = 60;
      mem_dst_pct = 50;
      raw_pct = 45;
      random_index_high = 15;
      bubble_pct = 3;
    end
    gen_left = 3600;
    gen_mode = GEN_RANDOM;
    wait (gen_left == 0);
    gen_mode = GEN_OFF;
    alu_init_pct = 0;
    mem_init_pct = 0;
    wait_idle(3000);
    read_back();
  endtask

  // Consumer taken at a chosen offset from its producer's result
  int sweep_hits [2][-8:8];

  task automatic landing_case(bit port, int mask_kind, int offset, bit consumer64, bit hold_return);
    bit [8:0] row;
    bit [8:0] a;
    bit [8:0] b;
    bit [8:0] c;
    bit [15:0] producer;
    bit [15:0] consumer;
    longint delivered;
    int position;
    wait_idle(1000);
    row = make_row(2'(pick(0, 3)), 7'(pick(32, 63)));
    clean_sources(-1, a, b, c);
    producer = push_op(1'b0, 3'b111, 1'b1, port, wave32_name(a), wave32_name(b), wave32_name(c), wave32_name(row), cycle);
    delay_by_tag[producer] = 8;
    mask_by_tag[producer] = mask_kind == 0 ? '1 : mask_kind == 1 ? partial_mask() : '0;
    wait_tag(delivery_of_tag, producer, 200);
    delivered = delivery_of_tag[producer];

    if (hold_return) begin
      for (int i = 0; i < 3; i++) begin
        queue_init(PORT_ALU, make_row(row_bank(row), 7'(64 + pick(0, 63))), '1, delivered + 8 + i);
      end
    end

    position = pick(0, 2);
    if (consumer64) begin
      bit [8:0] name [3];
      bit [1:0] bank_row;
      bit [1:0] other [2];
      int count;
      bank_row = row_bank(row) ^ {row[0], 1'b0};
      count = 0;
      for (int bank = 0; bank < 4 && count < 2; bank++) begin
        if (bank[1:0] != bank_row) begin
          other[count] = bank[1:0];
          count++;
        end
      end
      name[position] = wave64_name(row, rnd32() % 2 == 1);
      name[(position + 1) % 3] = {1'b0, 2'b00, 4'(pick(0, 15)), other[0]};
      name[(position + 2) % 3] = {1'b1, 2'b00, 4'(pick(0, 15)), other[1]};
      consumer = push_op(1'b1, 3'b111, 1'b0, PORT_ALU, name[0], name[1], name[2], 9'd0, delivered + 8 + offset);
    end else begin
      bit [8:0] name [3];
      clean_sources(row_bank(row), a, b, c);
      name[position] = wave32_name(row);
      name[(position + 1) % 3] = wave32_name(a);
      name[(position + 2) % 3] = chance(30) ? wave32_name(row) : wave32_name(b);
      consumer = push_op(1'b0, 3'b111, 1'b0, PORT_ALU, name[0], name[1], name[2], 9'd0, delivered + 8 + offset);
    end
    wait_idle(1000);
    if (take_of_tag.exists(consumer) && result_of_tag.exists(producer)) begin
      longint achieved;
      achieved = take_of_tag[consumer] - result_of_tag[producer];
      if (achieved >= -8 && achieved <= 8) sweep_hits[port][achieved]++;
    end
  endtask

  // Initialization return held behind ALU writes while its row becomes a destination
  task automatic held_initialization(bit same_cycle);
    bit [8:0] row;
    bit [8:0] a;
    bit [8:0] b;
    bit [8:0] c;
    bit [15:0] producer;
    longint start;
    wait_idle(1000);
    row = make_row(2'd2, 7'(same_cycle ? 61 : 60));
    start = cycle + 4;
    for (int i = 0; i < 14; i++) begin
      queue_init(PORT_ALU, make_row(2'd2, 7'(64 + i)), '1, start + i);
    end
    queue_init(PORT_MEM, row, partial_mask(), start + 1);
    clean_sources(2, a, b, c);
    producer = push_op(1'b0, 3'b111, 1'b1, PORT_ALU, wave32_name(a), wave32_name(b), wave32_name(c),
                       wave32_name(row), same_cycle ? start + 1 : start + 2);
    delay_by_tag[producer] = 1;
    mask_by_tag[producer] = partial_mask();
    clean_sources(2, a, b, c);
    void'(push_op(1'b0, 3'b111, 1'b0, PORT_ALU, wave32_name(row), wave32_name(a), wave32_name(b), 9'd0, start + 3));
    wait_idle(1000);
    read_rows(row, a, b);
    wait_idle(200);
  endtask

  // ALU write to a held return's row as the last of an ALU stream to its bank, so that the
  // return lands at the very next edge and must still drop the ALU's lanes
  task automatic held_return_released(bit same_cycle);
    bit [8:0] row;
    bit [8:0] a;
    bit [8:0] b;
    bit [8:0] c;
    longint start;
    wait_idle(1000);
    row = make_row(2'd3, 7'(same_cycle ? 59 : 58));
    start = cycle + 4;
    for (int i = 0; i < 6; i++) begin
      queue_init(PORT_ALU, make_row(2'd3, 7'(80 + i)), '1, start + i);
    end
    queue_init(PORT_MEM, row, '1, same_cycle ? start + 6 : start + 1);
    queue_init(PORT_ALU, row, partial_mask(), start + 6);
    wait_idle(1000);
    clean_sources(3, a, b, c);
    read_rows(row, a, b);
    wait_idle(200);
  endtask

  task automatic run_landing();
    init_all_rows();
    mem_low_limit = 100;
    for (int port = 0; port < 2; port++) begin
      for (int mask_kind = 0; mask_kind < 3; mask_kind++) begin
        for (int offset = -6; offset <= 3; offset++) begin
          landing_case(port[0], mask_kind, offset, (offset + mask_kind) % 2 != 0, 1'b0);
        end
      end
    end
    for (int offset = -6; offset <= 3; offset++) begin
      landing_case(PORT_MEM, 1, offset, 1'b0, 1'b1);
    end
    for (int port = 0; port < 2; port++) begin
      string line;
      line = "";
      for (int offset = -6; offset <= 3; offset++) begin
        line = {line, $sformatf(" %0d:%0d", offset, sweep_hits[port][offset])};
      end
      $display("NOTE %s results, consumers taken at offset:count%s", port != 0 ? "memory" : "ALU", line);
    end
    for (int port = 0; port < 2; port++) begin
      for (int offset = -6; offset <= 3; offset++) begin
        check(sweep_hits[port][offset] != 0,
              $sformatf("no consumer taken %0d cycles from a %s result", offset, port != 0 ? "memory" : "ALU"));
      end
    end
    held_initialization(1'b0);
    held_initialization(1'b1);
    held_return_released(1'b0);
    held_return_released(1'b1);

    // Zero-mask results under load
    mask_zero_pct = 100;
    gen_left = 300;
    gen_mode = GEN_RANDOM;
    wait (gen_left == 0);
    gen_mode = GEN_OFF;
    wait_idle(3000);
    mask_zero_pct = 0;
    read_back();
  endtask

  // Returns to banks 1 to 3 behind a return held in bank 0, each row read in the cycle after
  // its take. Each take before the bank 0 return is granted closes the port for the next
  // cycle, so the returns are taken every second cycle, and each still lands at the third edge
  // after its take, so no read meets a pending row. The last take comes as the bank 0 return
  // is granted and leaves the port open.
  int bypass_low_due;
  int bypass_low_seen;
  int bypass_ready_wrong;
  int bypass_late_takes;
  int bypass_late_reads;
  int bypass_worst_latency;

  task automatic bypass_case(int number);
    bit [8:0] held_row;
    bit [8:0] rows [8];
    bit [15:0] readers [8];
    longint taken [9];
    longint expect_take [9];
    bit expect_low [longint];
    int takes;
    int wrong_cycles;
    longint first_wrong;
    longint held_until;
    longint finish;
    longint start;
    int alu_writes;

    wait_idle(1000);
    start = cycle + 4;

    // Bank 0: the return, and ALU writes landing there from its landing edge on. With one
    // write more it would land in place of the last return to another bank, and with two it
    // would reach 16 cycles held and stop the last read.
    held_row = make_row(2'd0, 7'(pick(1, 127)));
    alu_writes = 14;
    for (int i = 0; i < alu_writes; i++) begin
      bit [8:0] row;
      row = make_row(2'd0, 7'(pick(1, 127)));
      if (row == held_row) row = make_row(2'd0, 7'(0));
      queue_init(PORT_ALU, row, chance(70) ? '1 : partial_mask(), start + i);
    end
    queue_init(PORT_MEM, held_row, policy_mask(), start);
    held_until = start + alu_writes;

    // Takes and ready by the interface: each return is offered from the cycle after the take
    // before it, and a later take before the bank 0 return is granted leaves ready low for one
    // cycle
    expect_take[0] = start;
    for (int k = 0; k < 8; k++) begin
      bit beside;
      beside = expect_take[k] > start && expect_take[k] <= held_until;
      expect_take[k + 1] = expect_take[k] + (beside ? 2 : 1);
      if (expect_take[k + 1] < start + 1 + k) expect_take[k + 1] = start + 1 + k;
      if (beside) expect_low[expect_take[k] + 1] = 1'b1;
    end
    if (expect_take[8] <= held_until) expect_low[expect_take[8] + 1] = 1'b1;
    finish = expect_take[8] + 8;

    // Returns to banks 1 to 3 on distinct rows, each read alone in the cycle after its take
    for (int k = 0; k < 8; k++) begin
      bit fresh;
      do begin
        rows[k] = make_row(2'(pick(1, 3)), 7'(pick(0, 127)));
        fresh = 1'b1;
        for (int j = 0; j < k; j++) begin
          if (rows[j] == rows[k]) fresh = 1'b0;
        end
      end while (!fresh);
      queue_init(PORT_MEM, rows[k], policy_mask(), start + 1 + k);
      readers[k] = push_op(1'b0, 3'b001, 1'b0, PORT_ALU, wave32_name(rows[k]), 9'd0, 9'd0, 9'd0,
                           expect_take[k + 1] + 1);
    end

    // Ready and takes, from the bank 0 take until every return is in
    wait_until(start);
    takes = 0;
    wrong_cycles = 0;
    first_wrong = -1;
    while (cycle <= finish || takes < 9) begin
      bit low_due;
      step(1);
      low_due = expect_low.exists(cycle - 1);
      if (low_due) bypass_low_due++;
      if (!s_mem_ready && low_due) bypass_low_seen++;
      if (s_mem_ready == low_due) begin
        if (first_wrong < 0) first_wrong = cycle - 1;
        wrong_cycles++;
      end
      if (mem_take_last == cycle - 1 && takes < 9) begin
        taken[takes] = cycle - 1;
        takes++;
      end
      if (cycle > start + 200) begin
        abort_run($sformatf("case %0d: only %0d of 9 returns taken in 200 cycles", number, takes));
      end
    end
    bypass_ready_wrong += wrong_cycles;
    check(wrong_cycles == 0,
          $sformatf("case %0d: mem_wr_ready off the rule in %0d cycles from %0d to %0d, first in cycle %0d (due %s)",
                    number, wrong_cycles, start, finish, first_wrong,
                    expect_low.exists(first_wrong) ? "low" : "high"));
    check(taken[0] == start, $sformatf("case %0d: bank 0 return offered in cycle %0d taken in cycle %0d", number,
                                       start, taken[0]));
    for (int k = 0; k < 8; k++) begin
      if (taken[k + 1] != expect_take[k + 1]) begin
        longint offered;
        offered = taken[k] + 1 > start + 1 + k ? taken[k] + 1 : start + 1 + k;
        bypass_late_takes++;
        check(1'b0, $sformatf("case %0d: return to bank %0d row %0d offered from cycle %0d taken in cycle %0d, due in cycle %0d",
                              number, row_bank(rows[k]), rows[k] & 9'h7f, offered, taken[k + 1],
                              expect_take[k + 1]));
      end
    end

    // Each read in cycle 6, since its row's return lands at the third edge after its take
    wait_tag(delivery_of_tag, readers[7], 300);
    for (int k = 0; k < 8; k++) begin
      longint latency;
      latency = delivery_of_tag[readers[k]] - take_of_tag[readers[k]];
      if (latency > bypass_worst_latency) bypass_worst_latency = int'(latency);
      check(take_of_tag[readers[k]] == expect_take[k + 1] + 1,
            $sformatf("case %0d: read of bank %0d row %0d offered in cycle %0d taken in cycle %0d", number,
                      row_bank(rows[k]), rows[k] & 9'h7f, expect_take[k + 1] + 1, take_of_tag[readers[k]]));
      if (latency != LATENCY_PASS) begin
        bypass_late_reads++;
        check(1'b0, $sformatf("case %0d: read of bank %0d row %0d taken in cycle %0d (its return taken in cycle %0d) delivered in cycle %0d, due in cycle %0d",
                              number, row_bank(rows[k]), rows[k] & 9'h7f, take_of_tag[readers[k]], taken[k + 1],
                              latency, LATENCY_PASS));
      end
    end
  endtask

  task automatic run_return_bypass();
    init_all_rows();
    mask_full_pct = 60;
    mask_zero_pct = 5;
    alias_pct = 30;
    bypass_low_due = 0;
    bypass_low_seen = 0;
    bypass_ready_wrong = 0;
    bypass_late_takes = 0;
    bypass_late_reads = 0;
    bypass_worst_latency = 0;
    for (int number = 0; number < 30; number++) begin
      bypass_case(number);
    end
    wait_idle(1000);
    $display("NOTE 30 cases: mem_wr_ready low in %0d of %0d cycles after a take beside the held return, off the rule in %0d cycles, %0d of 240 returns taken off their cycle, %0d of 240 reads late, largest read latency %0d",
             bypass_low_seen, bypass_low_due, bypass_ready_wrong, bypass_late_takes, bypass_late_reads,
             bypass_worst_latency);
    read_back();
  endtask

  // ALU writes and memory returns meeting in bank 1
  task automatic run_bank_pressure();
    init_all_rows();
    alu_delay_min = 2;
    alu_delay_max = 2;
    mem_delay_min = 1;
    mem_delay_max = 4;
    init_banks = 4'b0010;
    init_index_low = 64;
    init_index_high = 127;

    // A steady ALU stream must still let a return land
    for (int round = 0; round < 3; round++) begin
      mem_low_limit = 48;
      gen_mode = GEN_BANK;
      step(60);
      for (int i = 0; i < 3; i++) begin
        queue_init(PORT_MEM, make_row(2'd1, 7'(64 + 3 * round + i)), partial_mask(), cycle);
      end
      step(150);
      check(mem_q.size() == 0 && !mem_offer, "returns to a bank under a steady ALU stream never taken");
      gen_mode = GEN_OFF;
      wait_idle(1000);
    end

    // Both ports in one bank for 1,000 cycles
    mem_low_limit = 400;
    bank_load_pct = 12;
    bank_src_pct = 30;
    alu_init_pct = 50;
    mem_init_pct = 100;
    gen_mode = GEN_BANK;
    step(1000);
    gen_mode = GEN_OFF;
    alu_init_pct = 0;
    mem_init_pct = 0;
    wait_idle(3000);
    read_back();
  endtask

  // One source pending for 1,000 cycles behind a back-to-back stream
  task automatic pending_for_long(bit wide);
    bit [8:0] a;
    bit [8:0] b;
    bit [8:0] c;
    bit [8:0] row;
    bit [15:0] producer;
    bit [15:0] consumer;
    int taken_before;
    longint start;
    wait_idle(1000);
    row = make_row(2'd0, 7'(wide ? 100 : 90));
    clean_sources(-1, a, b, c);
    if (wide) begin
      producer = push_op(1'b1, 3'b111, 1'b1, PORT_MEM, {1'b0, 2'b00, 4'(pick(0, 15)), 2'd1},
                         {1'b0, 2'b00, 4'(pick(0, 15)), 2'd2}, {1'b0, 2'b00, 4'(pick(0, 15)), 2'd3},
                         wave64_name(row, 1'b0), cycle);
    end else begin
      producer = push_op(1'b0, 3'b111, 1'b1, PORT_ALU, wave32_name(a), wave32_name(b), wave32_name(c),
                         wave32_name(row), cycle);
    end
    hold_by_tag[producer] = 1'b1;
    wait_tag(delivery_of_tag, producer, 200);
    if (wide) begin
      consumer = push_op(1'b1, 3'b111, 1'b0, PORT_ALU, {1'b0, 2'b00, 4'(pick(0, 15)), 2'd1},
                         wave64_name(row, 1'b1), {1'b0, 2'b00, 4'(pick(0, 15)), 2'd3}, 9'd0, cycle);
    end else begin
      clean_sources(0, a, b, c);
      consumer = push_op(1'b0, 3'b111, 1'b1, PORT_ALU, wave32_name(a), wave32_name(row), wave32_name(b),
                         wave32_name(make_row(2'd3, 7'd90)), cycle);
    end
    gen_mode = wide ? GEN_WAVE64 : GEN_RATE32;
    wait_tag(take_of_tag, consumer, 100);
    start = cycle;
    taken_before = take_of_tag.num();
    step(1000);
    check(!delivery_of_tag.exists(consumer), "consumer delivered while its source was still pending");
    check(!s_iss_ready, "iss_ready still high after 1,000 cycles behind a waiting pass");
    $display("NOTE %s stream: %0d operations taken behind the waiting pass", wide ? "wave64" : "wave32",
             take_of_tag.num() - taken_before);
    release_tag(producer);
    step(300);
    gen_mode = GEN_OFF;
    wait_idle(3000);
  endtask

  task automatic run_pending_hold();
    init_all_rows();
    alu_delay_min = 1;
    alu_delay_max = 3;
    pending_for_long(1'b0);
    pending_for_long(1'b1);
    read_back();
  endtask

  // Core reset in mid-traffic, with APB accesses in flight, during and after it
  task automatic run_core_reset();
    bit [8:0] load_row;
    bit [8:0] kept_row;
    bit [8:0] first_rows [3];
    bit [8:0] a;
    bit [8:0] b;
    bit [8:0] c;
    bit [15:0] load;
    bit [15:0] first_op;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    longint asserted;
    longint released;
    bit write_error;

    init_all_rows();
    load_row = make_row(2'd3, 7'd70);
    kept_row = make_row(2'd2, 7'd71);
    first_rows[0] = make_row(2'd0, 7'd73);
    first_rows[1] = make_row(2'd1, 7'd72);
    first_rows[2] = make_row(2'd2, 7'd74);
    protect[load_row] = 1'b1;
    protect[kept_row] = 1'b1;
    foreach (first_rows[i]) protect[first_rows[i]] = 1'b1;
    apb_expect(1'b1, ADDR_SCRATCH, 32'h600d_cafe, 1'b0, 2);

    // Traffic, and a load whose return is still owed at the reset
    alu_delay_max = 8;
    mem_delay_max = 12;
    mask_zero_pct = 10;
    alias_pct = 30;
    gen_mode = GEN_RANDOM;
    step(300);
    clean_sources(3, a, b, c);
    load = push_op(1'b0, 3'b111, 1'b1, PORT_MEM, wave32_name(a), wave32_name(b), wave32_name(c),
                   wave32_name(load_row), cycle);
    hold_by_tag[load] = 1'b1;
    wait_tag(delivery_of_tag, load, 500);
    step(40);

    // Valid on every port at the reset, and a BIST start in flight
    alu_init_pct = 100;
    mem_init_pct = 100;
    init_index_high = 31;
    bubble_pct = 0;
    step(4);
    fork
      begin
        apb_transfer(1'b1, ADDR_BIST_CTRL, 32'h1, rdata, write_error, aborted, cycles);
      end
      begin
        wait (apb_phase == 2);
        #(3.0);
        core_reset_assert();
      end
    join
    asserted = cycle;
    check(!aborted && write_error, "BIST start caught by the core reset did not end with pslverr");
    gen_mode = GEN_OFF;
    alu_init_pct = 0;
    mem_init_pct = 0;

    // ALU writes offered in reset are dropped
    for (int i = 0; i < 4; i++) begin
      write_t job;
      job = init_job(PORT_ALU, kept_row, '1, cycle + i);
      job.drop = 1'b1;
      alu_q.push_back(job);
    end

    // APB during the core reset
    apb_expect(1'b0, ADDR_BIST_STATUS, 32'h0, 1'b1, 0);
    apb_expect(1'b1, ADDR_BIST_CTRL, 32'h1, 1'b1, 0);
    apb_expect(1'b0, ADDR_SCRATCH, 32'h600d_cafe, 1'b0, 2);
    wait_until(asserted + reset_hold_cycles() + 10);

    // First transfers after the release
    clean_sources(-1, a, b, c);
    issue_cur = new_issue(1'b0, 3'b111, 1'b1, PORT_ALU, wave32_name(kept_row), wave32_name(load_row), wave32_name(a),
                          wave32_name(load_row), 0);
    issue_offer = 1'b1;
    first_op = op_tag(issue_cur.op);
    mem_cur = init_job(PORT_MEM, first_rows[0], '1, cycle);
    mem_offer = 1'b1;
    core_reset_release();
    released = cycle;
    queue_init(PORT_ALU, first_rows[1], '1, released + 2);
    queue_init(PORT_MEM, first_rows[2], partial_mask(), released);
    // A read whose access phase begins at the last pclk edge before the APB side sees the core up
    fork
      begin
        wait_core_reset_edge(1);
        apb_read_after_core_reset(ADDR_BIST_STATUS);
      end
    join_none
    step(12);
    check(take_of_tag.exists(first_op) && take_of_tag[first_op] == released + 2,
          "operation offered through the reset not taken at the first edge after iss_ready rose");
    check(mem_take_before == released + 2 && mem_take_last == released + 3,
          "two returns offered from the release, with none held, not taken at the first two edges");
    wait_idle(500);
    read_rows(kept_row, load_row, first_rows[0]);
    read_rows(first_rows[1], first_rows[2], kept_row);
    wait_idle(500);

    // Traffic again, and no BIST started by the reset
    gen_mode = GEN_RANDOM;
    step(400);
    apb_expect(1'b0, ADDR_BIST_STATUS, 32'h0, 1'b0, 0);

    // Shortest core reset with a BIST start in flight
    fork
      begin
        apb_transfer(1'b1, ADDR_BIST_CTRL, 32'h1, rdata, write_error, aborted, cycles);
      end
      begin
        wait (apb_phase == 2);
        #(3.0);
        core_reset_assert();
        asserted = cycle;
        gen_mode = GEN_OFF;
        wait_until(asserted + reset_hold_cycles());
        core_reset_release();
        released = cycle;
      end
    join
    check(!aborted && write_error, "BIST start caught by a short core reset did not end with pslverr");

    // A read whose access phase begins at the pclk edge at which the APB side sees the core up
    wait_core_reset_edge(2);
    apb_read_after_core_reset(ADDR_BIST_FAIL0);
    gen_mode = GEN_RANDOM;
    step(300);
    apb_expect(1'b0, ADDR_BIST_STATUS, 32'h0, 1'b0, 0);
    gen_mode = GEN_OFF;
    wait_idle(3000);
    read_back();
  endtask

  // Core reset with a result owed in every block of 16 rows and a pass waiting on one of them.
  // After it, each of those rows is read and written again at once, and no pass may wait for a
  // result from before the reset.
  task automatic run_reset_pending();
    bit [8:0] rows [32];
    bit [15:0] readers [32];
    bit [15:0] producer;
    bit [15:0] waiter;
    longint asserted;
    longint released;

    init_all_rows();

    // Results owed from both ports
    for (int n = 0; n < 32; n++) begin
      rows[n] = 9'(16 * n + pick(0, 15));
      producer = push_op(1'b0, 3'b000, 1'b1, n % 2 == 1 ? PORT_MEM : PORT_ALU, 9'd0, 9'd0, 9'd0,
                         wave32_name(rows[n]), cycle);
      hold_by_tag[producer] = 1'b1;
    end
    waiter = push_op(1'b0, 3'b001, 1'b0, PORT_ALU, wave32_name(rows[0]), 9'd0, 9'd0, 9'd0, cycle);
    wait_tag(delivery_of_tag, producer, 300);
    wait_tag(take_of_tag, waiter, 100);
    step(20);

    // Reset
    core_reset_assert();
    asserted = cycle;
    wait_until(asserted + reset_hold_cycles());
    core_reset_release();
    released = cycle;

    // Every row read and written again, offered from the release
    for (int n = 0; n < 32; n++) begin
      readers[n] = push_op(1'b0, 3'b001, 1'b1, PORT_ALU, wave32_name(rows[n]), 9'd0, 9'd0,
                           wave32_name(rows[n]), cycle);
    end
    foreach (readers[n]) begin
      wait_tag(delivery_of_tag, readers[n], 100);
    end
    check(take_of_tag[readers[0]] == released + 2,
          "first pass after the core reset not taken at the first edge after iss_ready rose");
    check(!delivery_of_tag.exists(waiter), "pass waiting at the core reset was delivered");
    wait_idle(1000);
    read_back();
  endtask

  // BIST with results owed and a pass waiting, then APB resets alone
  // BIST over macros that each hold one stuck cell (+ram_fault): every fail bit is set,
  // and a second run clears and sets them again. Both runs start on an idle block, so
  // the ready ports show their length to the cycle.
  task automatic run_bist_fault();
    logic [31:0] status;
    logic [31:0] value;
    int iss_low;
    int mem_low;

    if (!$test$plusargs("ram_fault")) begin
      abort_run("bist_fault needs +ram_fault");
    end
    mem_check_hold = 1'b1;
    for (int round = 0; round < 2; round++) begin
      fork
        apb_expect(1'b1, ADDR_BIST_CTRL, 32'h1, 1'b0, 0);
        bist_ready_gaps(iss_low, mem_low);
      join
      $display("NOTE BIST run %0d: iss_ready low %0d cycles, mem_wr_ready low %0d cycles", round, iss_low, mem_low);
      check(iss_low == BIST_ISS_LOW_CYCLES,
            $sformatf("iss_ready low for %0d cycles in a BIST run over an idle block, expected %0d", iss_low,
                      BIST_ISS_LOW_CYCLES));
      check(mem_low == BIST_MEM_LOW_CYCLES,
            $sformatf("mem_wr_ready low for %0d cycles in a BIST run over an idle block, expected %0d", mem_low,
                      BIST_MEM_LOW_CYCLES));
      wait_status(STATUS_DONE, STATUS_DONE, 4000, status);
      check(status == (STATUS_DONE | STATUS_FAIL), $sformatf("BIST status %h after a run over faulty macros", status));
      apb_read_value(ADDR_BIST_FAIL0, value);
      check(value == 32'hffff_ffff, $sformatf("BIST_FAIL0 %h with every macro faulty", value));
      apb_read_value(ADDR_BIST_FAIL1, value);
      check(value == 32'hffff_ffff, $sformatf("BIST_FAIL1 %h with every macro faulty", value));
      check(s_iss_ready, "iss_ready low after the BIST run");
    end
  endtask

  task automatic run_bist_apb();
    bit [8:0] alu_row;
    bit [8:0] mem_row;
    bit [8:0] a;
    bit [8:0] b;
    bit [8:0] c;
    bit [15:0] alu_producer;
    bit [15:0] mem_producer;
    bit [15:0] waiter;
    logic [31:0] status;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int cycles;
    longint bist_start;
    bit restarted;

    init_all_rows();

    // Register map, with traffic running
    alu_delay_max = 8;
    mask_zero_pct = 10;
    gen_mode = GEN_RANDOM;
    apb_expect(1'b0, ADDR_ID, ID_VALUE, 1'b0, 2);
    apb_expect(1'b0, ADDR_SCRATCH, 32'h0, 1'b0, 2);
    apb_expect(1'b1, ADDR_SCRATCH, 32'ha5a5_1234, 1'b0, 2);
    apb_expect(1'b0, ADDR_SCRATCH, 32'ha5a5_1234, 1'b0, 2);
    apb_expect(1'b1, ADDR_SCRATCH | 12'h3, 32'h0bad_f00d, 1'b0, 2);
    apb_expect(1'b0, ADDR_SCRATCH | 12'h1, 32'h0bad_f00d, 1'b0, 2);
    apb_expect(1'b0, 12'h008, 32'h0, 1'b1, 0);
    apb_expect(1'b1, 12'h008, 32'hffff_ffff, 1'b1, 0);
    apb_expect(1'b1, 12'hffc, 32'hffff_ffff, 1'b1, 0);
    apb_expect(1'b0, 12'h024, 32'h0, 1'b1, 0);
    apb_expect(1'b0, ADDR_SCRATCH, 32'h0bad_f00d, 1'b0, 2);
    apb_expect(1'b0, ADDR_BIST_CTRL, 32'h0, 1'b0, 0);
    apb_expect(1'b0, ADDR_BIST_STATUS, 32'h0, 1'b0, 0);
    apb_expect(1'b0, ADDR_BIST_FAIL0, 32'h0, 1'b0, 0);
    apb_expect(1'b0, ADDR_BIST_FAIL1, 32'h0, 1'b0, 0);
    apb_expect(1'b0, ADDR_ERROR, 32'h0, 1'b0, 0);
    apb_expect(1'b1, ADDR_BIST_CTRL, 32'h0, 1'b0, 0);
    step(50);
    apb_expect(1'b0, ADDR_BIST_STATUS, 32'h0, 1'b0, 0);
    gen_mode = GEN_OFF;
    wait_idle(3000);

    // An ALU result and a memory return owed, and a pass waiting for the first
    alu_row = make_row(2'd0, 7'd80);
    mem_row = make_row(2'd1, 7'd81);
    clean_sources(-1, a, b, c);
    alu_producer = push_op(1'b0, 3'b111, 1'b1, PORT_ALU, wave32_name(a), wave32_name(b), wave32_name(c),
                           wave32_name(alu_row), cycle);
    hold_by_tag[alu_producer] = 1'b1;
    clean_sources(-1, a, b, c);
    mem_producer = push_op(1'b0, 3'b111, 1'b1, PORT_MEM, wave32_name(a), wave32_name(b), wave32_name(c),
                           wave32_name(mem_row), cycle);
    hold_by_tag[mem_producer] = 1'b1;
    clean_sources(0, a, b, c);
    waiter = push_op(1'b0, 3'b111, 1'b0, PORT_ALU, wave32_name(alu_row), wave32_name(a), wave32_name(b), 9'd0, cycle);
    wait_tag(delivery_of_tag, mem_producer, 200);
    wait_tag(take_of_tag, waiter, 200);
    gen_mode = GEN_RATE32;
    step(6);

    // Start, drain
    bist_start = cycle;
    mem_check_hold = 1'b1;
    apb_expect(1'b1, ADDR_BIST_CTRL, 32'h1, 1'b0, 0);
    step(4);
    check(!s_iss_ready, "iss_ready high after a BIST start was written");
    wait_status(STATUS_DRAINING | STATUS_RUNNING | STATUS_DONE, STATUS_DRAINING, 200, status);
    check(status == STATUS_DRAINING, $sformatf("BIST_STATUS 0x%08h while draining", status));
    check(s_mem_ready, "mem_wr_ready low during the drain while a return is owed");
    check(!delivery_of_tag.exists(waiter), "waiting pass delivered before its result");
    bist_ready_watch = 1'b1;
    release_tag(alu_producer);
    release_tag(mem_producer);
    wait_tag(result_of_tag, mem_producer, 40);
    wait_tag(delivery_of_tag, waiter, 200);

    // Run, with an ALU write dropped and a second start ignored
    wait_status(STATUS_RUNNING | STATUS_DONE, STATUS_RUNNING, 1000, status);
    check(status == STATUS_RUNNING, $sformatf("BIST_STATUS 0x%08h while running", status));
    check(!s_mem_ready && !s_iss_ready, "iss_ready or mem_wr_ready high while BIST runs");
    begin
      write_t job;
      job = init_job(PORT_ALU, make_row(2'd3, 7'd3), '1, cycle);
      job.drop = 1'b1;
      alu_q.push_back(job);
    end
    apb_expect(1'b1, ADDR_BIST_CTRL, 32'h1, 1'b0, 0);
    wait_status(STATUS_DRAINING | STATUS_RUNNING | STATUS_DONE, STATUS_DONE, 20000, status);
    check(status == STATUS_DONE, $sformatf("BIST_STATUS 0x%08h at the end of the run", status));
    apb_expect(1'b0, ADDR_BIST_FAIL0, 32'h0, 1'b0, 0);
    apb_expect(1'b0, ADDR_BIST_FAIL1, 32'h0, 1'b0, 0);
    apb_expect(1'b0, ADDR_ERROR, 32'h1, 1'b0, 0);
    apb_expect(1'b1, ADDR_ERROR, 32'h1, 1'b0, 0);
    apb_expect(1'b0, ADDR_ERROR, 32'h0, 1'b0, 0);
    check(!bist_ready_watch, "iss_ready did not rise at the end of the BIST run");
    check(s_mem_ready, "mem_wr_ready low after the BIST run");
    model.mark_disturbed(bist_start, cycle + 10);
    mem_check_hold = 1'b0;
    mem_check_off_until = cycle;
    step(300);
    apb_expect(1'b0, ADDR_BIST_STATUS, STATUS_DONE, 1'b0, 0);
    gen_mode = GEN_OFF;
    wait_idle(3000);

    // Traffic resumes on freshly written rows
    init_all_rows();
    gen_mode = GEN_RANDOM;
    step(300);

    // APB reset during a read of a core register, traffic running
    fork
      begin
        apb_transfer(1'b0, ADDR_BIST_STATUS, 32'h0, rdata, error, aborted, cycles);
      end
      begin
        wait (apb_phase == 2);
        #(3.1);
        apb_reset_pulse(35);
      end
    join
    check(aborted, "APB read survived presetn");
    apb_expect(1'b0, ADDR_BIST_FAIL0, 32'h0, 1'b0, 0);
    apb_expect(1'b0, ADDR_ID, ID_VALUE, 1'b0, 2);
    apb_expect(1'b0, ADDR_SCRATCH, 32'h0, 1'b0, 2);
    apb_expect(1'b0, ADDR_ID, ID_VALUE, 1'b0, 2);
    apb_expect(1'b0, ADDR_BIST_STATUS, STATUS_DONE, 1'b0, 0);
    step(200);
    gen_mode = GEN_OFF;
    wait_idle(3000);

    // APB reset during a BIST start; either outcome is allowed, but it must be a whole run or none
    fork
      begin
        apb_transfer(1'b1, ADDR_BIST_CTRL, 32'h1, rdata, error, aborted, cycles);
      end
      begin
        wait (apb_phase == 2);
        #(3.1);
        apb_reset_pulse(35);
      end
    join

    // No completion time is given for an access that starts right at the release, so only the next one is timed
    apb_expect(1'b0, ADDR_ID, ID_VALUE, 1'b0, 0);
    apb_expect(1'b0, ADDR_ID, ID_VALUE, 1'b0, 2);
    apb_read_value(ADDR_BIST_STATUS, status);
    restarted = (status & (STATUS_DRAINING | STATUS_RUNNING)) != 0;
    if (restarted) begin
      bist_start = cycle;
      mem_check_hold = 1'b1;
      wait_status(STATUS_DRAINING | STATUS_RUNNING | STATUS_DONE, STATUS_DONE, 20000, status);
      model.now = cycle;
      model.bist_done();
      model.mark_disturbed(bist_start, cycle + 10);
      mem_check_hold = 1'b0;
      mem_check_off_until = cycle;
      init_all_rows();
    end else begin
      check(status == STATUS_DONE, $sformatf("BIST_STATUS 0x%08h after presetn during a start", status));
    end
    if (restarted) $display("NOTE BIST start cut by presetn: the run took place");
    else $display("NOTE BIST start cut by presetn: no run");
    gen_mode = GEN_RANDOM;
    step(300);
    gen_mode = GEN_OFF;
    wait_idle(3000);
    read_back();
  endtask

  //--------------------------------------------------------------------------
  // Start
  //--------------------------------------------------------------------------

  initial begin
    longint seed_value;
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    max_cycles = 60000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace_from = -1;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    watch_row = -1;
    void'($value$plusargs("watch_row=%d", watch_row));
    seed_value = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 20) ^ longint'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) begin
      seed_value = (seed_value << 5) ^ (seed_value >> 59) ^ longint'(test_name[i]);
    end
    rng_state = seed_value == 0 ? 64'h1 : seed_value;

    model = new(int'(max_cycles));
    cycle = 0;
    have_last = 1'b0;
    last_delivery_cycle = 0;
    core_up = 1'b0;
    core_live_from = NEVER;
    ready_low_until = 0;
    ready_high_at = -1;
    checks_armed = 1'b0;
    issue_offer = 1'b0;
    next_tag = 16'h0100;
    alu_drive = 1'b0;
    mem_offer = 1'b0;
    dst_pointer = 0;
    mem_check_off_until = NEVER;
    mem_check_hold = 1'b0;
    mem_low_streak = 0;
    mem_low_worst = 0;
    bist_ready_watch = 1'b0;
    virus_from_ns = 0.0;
    virus_to_ns = 0.0;
    window_cycles = 0;
    window_alu_writes = 0;
    window_mem_writes = 0;
    apb_phase = 0;
    apb_active = 1'b0;
    apb_access_ns = 0.0;
    core_up_apb_ns = 0.0;
    foreach (protect[r]) protect[r] = 1'b0;
    foreach (alu_bank_streak[b]) alu_bank_streak[b] = 0;
    foreach (ready_history[i]) begin
      ready_history[i] = 1'b1;
      ready_history_cycle[i] = -1;
    end
    for (int p = 0; p < 2; p++) begin
      for (int o = -8; o <= 8; o++) begin
        sweep_hits[p][o] = 0;
      end
    end
    set_policy_defaults();

    // Inputs idle, both resets asserted. They fall just after time 0, so that the
    // asynchronous assertion acts on registers that start at random values.
    rst_n = 1'b1;
    presetn = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    iss_valid = 1'b0;
    iss_op = '0;
    alu_wr_valid = 1'b0;
    alu_wr_wave64 = 1'b0;
    alu_wr_half = 1'b0;
    alu_wr_reg = '0;
    alu_wr_mask = '0;
    alu_wr_data = '0;
    mem_wr_valid = 1'b0;
    mem_wr_wave64 = 1'b0;
    mem_wr_half = 1'b0;
    mem_wr_reg = '0;
    mem_wr_mask = '0;
    mem_wr_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    $display("NOTE test %s seed %0d period %0.3f ns collector entries %0d", test_name, seed, period_ns,
             COLLECTOR_ENTRIES);
    step(reset_hold_cycles() + 20);
    @(posedge pclk);
    #(2.3);
    presetn = 1'b1;
    core_reset_release();
    step(4);
    checks_armed = 1'b1;
    wait_core_up_apb();
    step(1);

    case (test_name)
      "wave32_rate": run_wave32_rate();
      "virus_workload": run_virus();
      "random": run_random();
      "landing": run_landing();
      "bank_pressure": run_bank_pressure();
      "return_bypass": run_return_bypass();
      "pending_hold": run_pending_hold();
      "core_reset": run_core_reset();
      "reset_pending": run_reset_pending();
      "bist_apb": run_bist_apb();
      "bist_fault": run_bist_fault();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
