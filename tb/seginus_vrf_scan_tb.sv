// Scan shift of the seginus_vrf netlist: a random pattern flushed through all 18 chains
module seginus_vrf_scan_tb;

  localparam int Chains = 18;
  localparam int ApbChain = 17;
  localparam int Extra = 256;

  logic              clk;
  logic              pclk;
  logic              rst_n;
  logic              presetn;
  logic              test_mode;
  logic              scan_en;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  seginus_vrf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .iss_valid      (1'b0),
    .iss_ready      (),
    .iss_op         ('0),
    .opnd_valid     (),
    .opnd_wave64    (),
    .opnd_half      (),
    .opnd_tag       (),
    .opnd_ctl       (),
    .opnd_dst_valid (),
    .opnd_dst_port  (),
    .opnd_dst       (),
    .opnd_src0      (),
    .opnd_src1      (),
    .opnd_src2      (),
    .alu_wr_valid   (1'b0),
    .alu_wr_wave64  (1'b0),
    .alu_wr_half    (1'b0),
    .alu_wr_reg     ('0),
    .alu_wr_mask    ('0),
    .alu_wr_data    ('0),
    .mem_wr_valid   (1'b0),
    .mem_wr_ready   (),
    .mem_wr_wave64  (1'b0),
    .mem_wr_half    (1'b0),
    .mem_wr_reg     ('0),
    .mem_wr_mask    ('0),
    .mem_wr_data    ('0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    ()
  );

  // Shift clocks, both 100 MHz. pclk trails clk by a quarter period until the last
  // Extra / 2 shifts and then leads it by as much, after one long low phase. The two
  // never rise together, and a chain with stages on both clocks loses a stage in at
  // least one of the two phases, where every chain is compared.
  bit pclk_stretch;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    pclk_stretch = 1'b0;
    #2.5;
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
      if (pclk_stretch) begin
        #5 pclk_stretch = 1'b0;
      end
    end
  end

  int                length [Chains];
  bit                inverted [Chains];
  logic [Chains-1:0] driven [$];
  int                checked [Chains];
  int                mismatches [Chains];
  int                errors;
  int                cycles;
  bit                complete;

  // Chain lengths and parities as the flow reports them
  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL: +length%0d or +inverted%0d is missing", chain, chain);
        $fatal(1);
      end
    end
  end

  // Compare what left the chains of one clock after shift edge_count. After rising
  // edge t the last stage of a chain of length L holds the bit driven before edge
  // t - L + 1.
  function automatic void compare(int edge_count, bit apb_clock);
    for (int chain = 0; chain < Chains; chain++) begin
      int source;
      bit expected;
      source = edge_count - 1 - length[chain];
      if ((chain == ApbChain) == apb_clock && source >= 0) begin
        expected = driven[source][chain] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          errors++;
          if (errors <= 10) begin
            $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b", chain, source,
                     scan_out[chain], expected);
          end
        end
      end
    end
  endfunction

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;
    #1;
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      cycles = length[chain] > cycles ? length[chain] : cycles;
    end
    cycles += Extra;

    // Both resets held for 16 clk and 2 pclk cycles with the clocks running, as in
    // function, and released before the shift
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (2) @(posedge clk);

    // Each clock's chains take a new bit after its own falling edge, which for pclk
    // comes after clk's. driven keeps every bit as it entered its chain.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      logic [Chains-1:0] value;
      value = Chains'({$urandom, $urandom});

      @(negedge clk);
      compare(edge_count, 1'b0);
      scan_in[ApbChain-1:0] = value[ApbChain-1:0];
      if (edge_count == cycles - Extra / 2) begin
        pclk_stretch = 1'b1;
      end

      @(negedge pclk);
      compare(edge_count, 1'b1);
      scan_in[ApbChain] = value[ApbChain];
      driven.push_back(value);
    end

    complete = 1'b1;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d stages, %s, on %s, %0d bits compared, %0d wrong", chain,
               length[chain], inverted[chain] ? "inverted" : "true",
               chain == ApbChain ? "pclk" : "clk", checked[chain], mismatches[chain]);
      if (checked[chain] < Extra) begin
        complete = 1'b0;
      end
    end
    if (errors == 0 && complete) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
