// APB3 register block and the handshake that carries accesses into the core domain.
// ID and SCRATCH live here and answer in the second access cycle. An access to a core
// register raises a four-phase request that the core side sees through a synchronizer,
// executes as a one-cycle creg_valid pulse and acknowledges with the read data. Each
// side sees the other's reset through a reset synchronizer, which asserts at once and
// so catches a short pulse, and holds its own half of the handshake cleared meanwhile.
module vrf_apb_regs (
  input  logic        pclk,
  // each reset also clears the other domain's reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        apb_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        creg_valid,
  output logic        creg_write,
  output logic [2:0]  creg_addr,
  output logic [31:0] creg_wdata,
  input  logic [31:0] creg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5652_4601;

  // Address decode
  logic [9:0] word;
  logic       hit_id;
  logic       hit_scratch;
  logic       hit_core;

  // byte offset ignored
  logic unused_offset;

  assign unused_offset = ^apb_paddr[1:0];
  assign word = apb_paddr[11:2];
  assign hit_id = (word == 10'd0);
  assign hit_scratch = (word == 10'd1);
  assign hit_core = (word >= 10'd4) && (word <= 10'd8);

  // Reset states across the domains. These synchronizers sit on internal resets, so their
  // test bypass is off and scan reaches them through the reset ports instead.
  logic core_up_async;
  logic apb_up_async;
  logic core_up_apb;
  logic apb_up_core;

  vrf_reset_sync u_core_reset_apb (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_up_async)
  );

  vrf_reset_sync u_apb_reset_core (
    .clk       (clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (1'b0),
    .rst_n_out (apb_up_async)
  );

  // The synchronizers clear asynchronously, so each state passes one flop of the reading
  // clock before any logic uses it. Read directly, a clear could be seen differently by
  // the flops that it reaches.
  always_ff @(posedge pclk) begin
    core_up_apb <= core_up_async;
  end

  always_ff @(posedge clk) begin
    apb_up_core <= apb_up_async;
  end

  // APB side
  logic        request;
  logic        ack_apb;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] scratch;
  logic        write_q;
  logic [2:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] core_rdata;
  logic        access;

  assign access = apb_psel && apb_penable && !pready_q;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      scratch <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      if (request) begin
        if (!core_up_apb) begin
          request <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (ack_apb) begin
          request <= 1'b0;
          pready_q <= 1'b1;
        end
      end else if (access) begin
        if (hit_id || hit_scratch) begin
          pready_q <= 1'b1;
          if (hit_scratch && apb_pwrite) begin
            scratch <= apb_pwdata;
          end
        end else if (!hit_core || !core_up_apb) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (!ack_apb) begin
          request <= 1'b1;
        end
      end
    end
  end

  // The request fields stay stable while the request is up, so the core samples them directly.
  always_ff @(posedge pclk) begin
    if (access && !request) begin
      write_q <= apb_pwrite;
      addr_q <= 3'(word - 10'd4);
      wdata_q <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (request && ack_apb) begin
      prdata_q <= core_rdata;
    end else if (access && !request) begin
      prdata_q <= hit_id ? ID_VALUE : (hit_scratch ? scratch : '0);
    end
  end

  assign apb_pready = pready_q && apb_rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // Core side
  logic request_core;
  logic handshake_up;
  logic armed;
  logic ack;

  vrf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  vrf_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_apb)
  );

  // A request must be seen low after the release before it is taken, so that one raised
  // before a reset of either domain never acts.
  assign handshake_up = core_rst_n && apb_up_core;

  always_ff @(posedge clk) begin
    if (!handshake_up) begin
      armed <= 1'b0;
      ack <= 1'b0;
      creg_valid <= 1'b0;
    end else begin
      creg_valid <= request_core && armed;
      if (!request_core) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end else begin
        armed <= 1'b0;
        if (creg_valid) begin
          ack <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (creg_valid) begin
      core_rdata <= creg_rdata;
    end
  end

  assign creg_write = write_q;
  assign creg_addr = addr_q;
  assign creg_wdata = wdata_q;

endmodule
