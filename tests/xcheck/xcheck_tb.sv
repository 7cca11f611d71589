`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 12.8;
  localparam real RING_PERIOD = 50.0;
  localparam int RESET_RING_CYCLES = 16;
  localparam int RUN_CYCLES = 2000;
  localparam int OUTPUTS = 14;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic m_axi_awready = 1'b0;
  logic m_axi_wready = 1'b0;

  logic       s_axis_tready;
  logic       m_axi_awvalid;
  logic       m_axi_wvalid;
  logic       m_axi_wlast;
  logic       m_axi_bready;
  logic       ring_out_valid;
  logic [7:0] scan_out;

  typedef enum {NONE, CORE, RING} domain_t;

  logic [OUTPUTS-1:0] control;
  string name [OUTPUTS];
  domain_t quiet_in_reset [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int high_in_reset [OUTPUTS];
  int samples;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // ring_clk out of phase with clk
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // stream, response and ring data are X while their valid is low
  trencher_vr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (64'bx),
    .s_axis_tkeep   (8'bx),
    .s_axis_tlast   (1'bx),
    .s_axis_tuser   (2'bx),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bresp    (2'bx),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'bx),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  assign control = {scan_out, ring_out_valid, m_axi_wlast, m_axi_bready, m_axi_wvalid, m_axi_awvalid,
                    s_axis_tready};

  // outputs that must be low while their domain's reset pin is low
  initial begin
    name = '{"s_axis_tready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_wlast",
             "ring_out_valid", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
             "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
    quiet_in_reset = '{CORE, CORE, CORE, CORE, NONE, RING, NONE, NONE, NONE, NONE, NONE, NONE, NONE, NONE};
  end

  // sampled in the middle of both clocks' cycles
  task automatic sample();
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
      end else if (control[index] && ((!rst_n && quiet_in_reset[index] == CORE) ||
                                      (!ring_rst_n && quiet_in_reset[index] == RING))) begin
        high_in_reset[index]++;
      end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge ring_clk) sample();

  // Both resets are held for the specification's minimum and 1 ns more, because a release at
  // exactly 800 ns would fall on a rising edge of clk.
  initial begin
    int failed;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_RING_CYCLES * RING_PERIOD + 1.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // ready low for the first half of the run, then high
    repeat (RUN_CYCLES / 2) @(posedge clk);
    m_axi_awready <= 1'b1;
    m_axi_wready <= 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge clk);

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("result %s unknown %0d first %0.1f high_in_reset %0d", name[index], unknown[index],
               unknown[index] != 0 ? first_unknown[index] : 0.0, high_in_reset[index]);
      if (unknown[index] != 0 || high_in_reset[index] != 0) begin
        failed++;
      end
    end
    $display("samples %0d", samples);
    if (failed != 0) begin
      $error("xcheck failed on %0d outputs", failed);
    end else begin
      $display("xcheck passed");
    end
    $finish;
  end

endmodule
