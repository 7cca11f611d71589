`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 8;
  localparam int REPORTED_ERRORS = 4;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int latency [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];

  // both clocks at the shift period, ring_clk a quarter period behind
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  trencher_vr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tdata   (64'd0),
    .s_axis_tkeep   (8'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (2'd0),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_bresp    (2'd0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // An alternating pattern of length + 8 bits, then as many zeros with a single one in their
  // middle, so that a chain one flop short or long shows the one in the wrong cycle.
  function automatic logic pattern(int chain, int index);
    int span;
    span = length[chain] + MARGIN;
    if (index < span) begin
      return index % 2 == 1;
    end
    return index == span + span / 2;
  endfunction

  task automatic rising_edge(int chain);
    if (chain == RING_CHAIN) begin
      @(posedge ring_clk);
    end else begin
      @(posedge clk);
    end
  endtask

  // Bit k is driven a quarter period after rising edge k and is due at scan_out a quarter
  // period after rising edge k + latency, which the script counts from the flops' edges.
  task automatic shift(int chain);
    int total;
    logic expected;
    total = 2 * (length[chain] + MARGIN);
    for (int k = 0; k < total + latency[chain]; k++) begin
      rising_edge(chain);
      #(PERIOD / 4);
      if (k >= latency[chain]) begin
        expected = pattern(chain, k - latency[chain]);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORTED_ERRORS) begin
            $display("chain %0d: bit %0d of the pattern came out as %b, expected %b",
                     chain, k - latency[chain], scan_out[chain], expected);
          end
        end
      end
      scan_in[chain] = k < total ? pattern(chain, k) : 1'b0;
    end
  endtask

  initial begin
    int failed;

    // chain lengths and shifts from scan_in to scan_out
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          !$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain]) || latency[chain] < 1) begin
        $fatal(1, "no length or latency for chain %0d", chain);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("result chain %0d length %0d checked %0d errors %0d", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != 2 * (length[chain] + MARGIN)) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift failed, chains with errors: %0d", failed);
    end else begin
      $display("scan shift passed");
    end
    $finish;
  end

endmodule
