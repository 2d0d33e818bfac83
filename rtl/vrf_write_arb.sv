// Write arbitration for the ALU result and the memory return. Both are registered at the
// port in cycle W, the ALU write already mapped to its row, and meet in W+1, where the ALU
// write always takes its bank and a memory return takes its own if the ALU write is
// elsewhere, the oldest first. Returns that lose wait in a two-deep holding stage and drop
// the lanes of any later ALU write to their row, so that they never overwrite newer data.
module vrf_write_arb
  import vrf_pkg::*;
#(
  parameter int ENTRY_SOURCES = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // ALU write port
  input  logic                            alu_wr_valid,
  input  logic                            alu_wr_wave64,
  input  logic                            alu_wr_half,
  input  logic [8:0]                      alu_wr_reg,
  input  logic [LANES-1:0]                alu_wr_mask,

  // memory return port
  input  logic                            mem_wr_valid,
  output logic                            mem_wr_ready,
  input  logic                            mem_wr_wave64,
  input  logic                            mem_wr_half,
  input  logic [8:0]                      mem_wr_reg,
  input  logic [LANES-1:0]                mem_wr_mask,
  input  logic [ROW_BITS-1:0]             mem_wr_data,

  // BIST
  input  logic                            bist_active,
  input  logic                            bist_mem_block,
  output logic                            alu_wr_drop,

  // scoreboard: ALU write, then the memory return new in this stage, and the clearing
  // writes of the stage before
  output logic [1:0]                      write_valid,
  output logic [1:0][PHYS_BITS-1:0]       write_row,
  input  logic [1:0]                      clear_valid,
  input  logic [1:0][PHYS_BITS-1:0]       clear_row,

  // write command for the distribute stage
  output logic [BANKS-1:0]                wr_en,
  output logic [BANKS*BANK_ADDR_BITS-1:0] wr_row,
  output logic [BANKS-1:0]                wr_mem,

  // memory bus register to the slices
  output logic [ROW_BITS-1:0]             mem_bus_data,
  output logic [LANES-1:0]                mem_bus_mask,

  // rows of the pass in the arbitrate register
  input  logic [2:0][PHYS_BITS-1:0]       arb_row,
  output logic [2:0]                      arb_held,
  output logic [2:0]                      arb_clear,
  output logic [2:0]                      arb_cap_alu,
  output logic [2:0]                      arb_cap_mem,

  // rows of the collector entries
  input  logic [ENTRY_SOURCES-1:0][PHYS_BITS-1:0] ent_row,
  output logic [ENTRY_SOURCES-1:0]        ent_held_next,
  output logic [ENTRY_SOURCES-1:0]        ent_clear,
  output logic [ENTRY_SOURCES-1:0]        ent_cap_alu,
  output logic [ENTRY_SOURCES-1:0]        ent_cap_mem,

  output logic                            mem_hold,
  output logic                            write_idle
);

  // ALU write, registered at the port. The row is mapped ahead of the register so that the
  // scoreboard lookup in W+1 starts from a flop.
  logic                 alu_valid;
  logic [PHYS_BITS-1:0] alu_row;
  logic [LANES-1:0]     alu_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_valid <= 1'b0;
    end else begin
      alu_valid <= alu_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    alu_row <= phys_row(alu_wr_wave64, alu_wr_half, alu_wr_reg);
    alu_mask <= alu_wr_mask;
  end

  // ALU write in the arbitration stage. It is dropped here rather than at the port so that
  // it can never meet a BIST command in the distribute stage.
  logic alu_live;

  assign alu_live = alu_valid && !bist_active;
  assign alu_wr_drop = alu_valid && bist_active;

  // Memory return holding stage: two slots, written straight from the port
  logic [1:0]                slot_valid;
  logic [1:0]                slot_new;
  logic [1:0][PHYS_BITS-1:0] slot_row;
  logic [1:0][LANES-1:0]     slot_mask;
  logic [1:0][ROW_BITS-1:0]  slot_data;
  logic                      head;
  logic                      ready_q;
  logic [1:0]                take_slot;

  // Arbitration against the ALU write. The younger return goes only when the head loses
  // its bank, so it is in another bank and can never pass an older return to its row.
  logic                 head_valid;
  logic [1:0]           slot_free;
  logic [1:0]           granted;
  logic                 grant;
  logic                 grant_slot;
  logic [PHYS_BITS-1:0] grant_row;

  assign head_valid = slot_valid[head];

  for (genvar s = 0; s < 2; s++) begin : g_grant
    assign slot_free[s] = slot_valid[s]
                       && !(alu_live && (alu_row[PHYS_BITS-1 -: 2] == slot_row[s][PHYS_BITS-1 -: 2]));
    assign granted[s] = slot_free[s] && !bist_active && ((head == 1'(s)) || !slot_free[1-s]);
  end
  assign grant = |granted;
  assign grant_slot = granted[1];
  assign grant_row = slot_row[grant_slot];

  // Returns still held in the next cycle
  logic [1:0] slot_stays;

  assign slot_stays = slot_valid & ~granted;

  // The take. mem_wr_valid arrives late from the east edge, so the slot that takes the next
  // return is registered a cycle ahead (take_slot, zero while mem_wr_ready is low) and
  // mem_wr_valid only gates it. It has no reset term because every register behind it is
  // either reset or behind a gate that opens in reset.
  logic       take;
  logic [1:0] slot_take;

  assign take = mem_wr_valid && mem_wr_ready;
  assign slot_take = take_slot & {2{mem_wr_valid}};

  // Slot for the next return: the head if it is empty, else the other one, and none while
  // both are full or BIST blocks returns
  function automatic logic [1:0] open_slot(input logic [1:0] valid, input logic first,
                                           input logic block);
    logic tail;
    tail = valid[first] ? !first : first;
    if (&valid || block) begin
      return 2'b00;
    end
    return tail ? 2'b10 : 2'b01;
  endfunction

  // Next take for either value of mem_wr_valid. The bank of a return taken now would come
  // too late from the port, so a take beside a held return closes the port for a cycle,
  // until the grant shows whether the new return lands.
  logic       head_next;
  logic [1:0] open_idle;
  logic [1:0] open_taken;

  assign head_next = head ^ granted[head];
  assign open_idle = open_slot(slot_stays, head_next, bist_mem_block);
  assign open_taken = open_slot(slot_stays | take_slot, head_next, bist_mem_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_new <= 2'b00;
      head <= 1'b0;
      ready_q <= 1'b1;
      take_slot <= 2'b01;
    end else begin
      slot_valid <= slot_stays | slot_take;
      slot_new <= slot_take;
      head <= head_next;
      if (mem_wr_valid) begin
        ready_q <= |open_taken;
        take_slot <= open_taken;
      end else begin
        ready_q <= |open_idle;
        take_slot <= open_idle;
      end
    end
  end

  assign mem_wr_ready = ready_q && rst_n;

  // ALU mask of the cycle before, for the lanes killed late
  logic [LANES-1:0] alu_mask_late;

  always_ff @(posedge clk) begin
    alu_mask_late <= alu_mask;
  end

  // Slot fields. The kill mask collects the lanes of later ALU writes to the row.
  for (genvar s = 0; s < 2; s++) begin : g_slot

    logic                 slot_clk;
    logic                 alu_same_row;
    logic                 hit_late;
    logic                 wave64;
    logic                 half;
    logic [8:0]           name;
    logic [LANES-1:0]     mask;
    logic [ROW_BITS-1:0]  data;
    logic [LANES-1:0]     kill;
    logic [LANES-1:0]     kill_late;

    // The open slot's clock runs whether or not a return comes, because mem_wr_valid
    // arrives too late for a clock-gate enable behind the tree. A cycle without a return
    // loads fields that nothing reads, since the slot stays empty.
    vrf_clock_gate u_gate (
      .clk     (clk),
      .en      (take_slot[s] || !rst_n),
      .test_en (test_mode),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      wave64 <= mem_wr_wave64;
      half <= mem_wr_half;
      name <= mem_wr_reg;
      mask <= mem_wr_mask;
      data <= mem_wr_data;
    end

    // The row hit is registered and its lanes join kill a cycle later. Until then they are
    // removed from the outgoing mask too, so that a grant in the next cycle drops them.
    assign alu_same_row = alu_live && slot_valid[s] && (alu_row == slot_row[s]);

    always_ff @(posedge clk) begin
      hit_late <= alu_same_row;
    end

    assign kill_late = alu_mask_late & {LANES{hit_late}};

    // Cleared while the slot is empty, so it is zero when a return is loaded
    always_ff @(posedge clk) begin
      if (!slot_valid[s]) begin
        kill <= '0;
      end else begin
        kill <= kill | kill_late;
      end
    end

    assign slot_row[s] = phys_row(wave64, half, name);
    assign slot_data[s] = data;
    assign slot_mask[s] = mask & ~(kill | kill_late);

  end

  // Memory bus register, loaded with the granted return
  logic bus_clk;

  vrf_clock_gate u_bus_gate (
    .clk     (clk),
    .en      (grant || !rst_n),
    .test_en (test_mode),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    mem_bus_data <= slot_data[grant_slot];
    mem_bus_mask <= slot_mask[grant_slot];
  end

  // Write command
  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic alu_here;
    logic mem_here;

    assign alu_here = alu_live && (alu_row[PHYS_BITS-1 -: 2] == 2'(b));
    assign mem_here = grant && (grant_row[PHYS_BITS-1 -: 2] == 2'(b));
    assign wr_en[b] = alu_here || mem_here;
    assign wr_mem[b] = mem_here;
    assign wr_row[b*BANK_ADDR_BITS +: BANK_ADDR_BITS] = mem_here ? grant_row[BANK_ADDR_BITS-1:0]
                                                                 : alu_row[BANK_ADDR_BITS-1:0];

  end

  // Writes for the scoreboard's clearing check
  logic new_slot;

  assign new_slot = slot_new[1];
  assign write_valid[0] = alu_live;
  assign write_row[0] = alu_row;
  assign write_valid[1] = |(slot_new & slot_valid);
  assign write_row[1] = slot_row[new_slot];

  // Row compares: the arbitrate pass sees held returns only, because a return new in this
  // stage was taken after the pass's operation and either value is then allowed.
  for (genvar q = 0; q < 3; q++) begin : g_arb_query

    logic       alu_hit;
    logic [1:0] slot_hit;

    assign alu_hit = alu_live && (alu_row == arb_row[q]);
    assign slot_hit[0] = slot_valid[0] && (slot_row[0] == arb_row[q]);
    assign slot_hit[1] = slot_valid[1] && (slot_row[1] == arb_row[q]);

    assign arb_held[q] = |(slot_hit & ~slot_new);
    assign arb_clear[q] = (clear_valid[0] && (clear_row[0] == arb_row[q]))
                       || (clear_valid[1] && (clear_row[1] == arb_row[q]));
    assign arb_cap_alu[q] = alu_hit;
    assign arb_cap_mem[q] = grant && slot_hit[grant_slot];

  end

  for (genvar q = 0; q < ENTRY_SOURCES; q++) begin : g_entry_query

    logic       alu_hit;
    logic [1:0] slot_row_hit;

    assign alu_hit = alu_live && (alu_row == ent_row[q]);
    assign slot_row_hit[0] = slot_row[0] == ent_row[q];
    assign slot_row_hit[1] = slot_row[1] == ent_row[q];

    assign ent_held_next[q] = |(slot_stays & slot_row_hit);
    assign ent_clear[q] = (clear_valid[0] && (clear_row[0] == ent_row[q]))
                       || (clear_valid[1] && (clear_row[1] == ent_row[q]));
    assign ent_cap_alu[q] = alu_hit;
    assign ent_cap_mem[q] = grant && slot_row_hit[grant_slot];

  end

  // Head held for 16 cycles
  logic [4:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!head_valid || granted[head]) begin
      wait_count <= '0;
    end else if (!wait_count[4]) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign mem_hold = wait_count[4];
  assign write_idle = !(|slot_valid);

  // Holding stage never overflows
  slot_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(take && (&slot_valid) && !grant));

endmodule
