--- a/tb/axi_write_slave.sv
+++ b/tb/axi_write_slave.sv
@@ -44,6 +44,7 @@
   int wready_percent;
   int delay_max;
   int error_period;
+  bit error_last;
   bit hold_last;
   bit hold_all;
   bit hold_ready;
@@ -79,6 +80,7 @@
     wready_percent = 100;
     delay_max = 0;
     error_period = 0;
+    error_last = 1'b0;
     hold_last = 1'b0;
     hold_all = 1'b0;
     hold_ready = 1'b0;
@@ -167,6 +169,8 @@
     code = 2'b00;
     if (error_period > 0 && bursts % error_period == error_period - 1)
       code = (bursts / error_period) % 2 ? 2'b11 : 2'b10;
+    if (error_last && bursts == expected_count - 1)
+      code = 2'b10;
     burst = '{address: awaddr, length: awlen, code: code};
     addresses.push_back(burst);
     bursts++;
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -95,7 +95,7 @@
   function automatic logic [31:0] field_mask(input logic [7:0] address);
     case (address)
       8'h00: return 32'h0000_0001;
-      8'h01: return 32'h0000_ff07;
+      8'h01: return 32'h0000_ff0f;
       8'h02: return 32'h0000_00ff;
       8'h03: return 32'hffff_fffc;
       8'h04: return 32'hffff_fffc;
--- a/tb/trencher_vr_tb.sv
+++ b/tb/trencher_vr_tb.sv
@@ -239,6 +239,38 @@
     end
   end
 
+  // write errors given since the core reset ended
+  bit error_taken;
+  realtime error_time;
+  realtime ring_start_time;
+
+  initial begin
+    error_taken = 1'b0;
+    error_time = 0;
+    ring_start_time = 0;
+  end
+
+  always @(posedge clk)
+    if (rst_n && m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00 && !error_taken) begin
+      error_taken = 1'b1;
+      error_time = $realtime;
+    end
+
+  always @(posedge rst_n)
+    error_taken = 1'b0;
+
+  always @(posedge ring_rst_n)
+    ring_start_time = $realtime;
+
+  // STATUS[3] against the responses given, once every copy has caught up
+  function automatic void check_write_error(input logic [31:0] status);
+    if (!error_taken && status[3] !== 1'b0)
+      fail($sformatf("STATUS %h shows a write error, with none given since the core reset", status));
+    if (error_taken && rst_n && $realtime - error_time > STALE_NS && $realtime - ring_start_time > STALE_NS
+        && status[3] !== 1'b1)
+      fail($sformatf("STATUS %h misses the write error given at %t", status, error_time));
+  endfunction
+
   // case files
   logic [31:0] meta [0:3];
   logic [31:0] registers [0:8 * MAX_FRAMES - 1];
@@ -343,8 +375,10 @@
     logic [2:0] status;
 
     u_ring.request(1'b0, 3'd0, address, 32'($urandom), status, data);
-    if (address == STATUS)
+    if (address == STATUS) begin
       last_status = data;
+      check_write_error(data);
+    end
   endtask
 
   task automatic write_register(input logic [7:0] address, input logic [31:0] data);
@@ -619,6 +653,7 @@
     logic [31:0] done;
     logic [31:0] status;
     int waited;
+    bit held;
 
     // a frame is not done before the response to its last burst
     waited = 0;
@@ -626,7 +661,8 @@
       @(posedge clk);
       waited++;
     end
-    if (u_memory.hold_last && u_memory.holding()) begin
+    held = u_memory.hold_last && u_memory.holding();
+    if (held) begin
       #(STALE_NS);
       read_register(FRAMES_DONE, done);
       if (int'(done) >= int'(expected_counters[0]))
@@ -638,6 +674,14 @@
     end
     u_memory.hold_last = 1'b0;
 
+    // the first idle STATUS after the frame shows any write error among its responses
+    if (held) begin
+      wait_core_idle();
+      if (last_status[3] !== error_taken)
+        fail($sformatf("STATUS %h as the core turns idle after the last response, expected write error %b", last_status,
+                       error_taken));
+    end
+
     wait_frames_done(target);
     waited = 0;
     while ((!u_source.done() || u_memory.outstanding() != 0) && waited < 100000) begin
@@ -1141,6 +1185,181 @@
     first_written = 1'b0;
   endtask
 
+  // After each core reset only the last burst of the case is answered SLVERR. A ring reset alone then
+  // clears STATUS[3] until the next status word, and a core reset clears it until the next error.
+  // The case is run several times because the status words reach the ring domain at a phase that the
+  // testbench does not set.
+  localparam int LAST_ERROR_PASSES = 3;
+
+  task automatic run_last_error_part();
+    logic [31:0] value;
+    realtime start;
+
+    u_memory.error_period = 0;
+    u_memory.error_last = 1'b1;
+    for (int pass = 0; pass < LAST_ERROR_PASSES; pass++) begin
+      between_edges();
+      rst_n = 1'b0;
+      #(RESET_NS / 2.0);
+      read_register(STATUS, value);
+      if (value[3] !== 1'b0 || value[2] !== 1'b0)
+        fail($sformatf("STATUS %h during a core reset, expected the core in reset and no write error", value));
+      load_case(suffix);
+      u_memory.clear_memory();
+      #(RESET_NS / 2.0);
+      rst_n = 1'b1;
+      expect_core_counters_cleared();
+      first_written = 1'b0;
+      run_case();
+      if (u_memory.error_responses != 1)
+        fail($sformatf("%0d error responses given after a core reset, expected 1", u_memory.error_responses));
+    end
+
+    // the first packet after a ring reset comes before any status word
+    assert_ring_reset();
+    #(RESET_NS);
+    u_ring.flits.delete();
+    u_ring.push_packet(3'd0, STATUS, 32'h0);
+    u_ring.push_gap(1);
+    ring_rst_n = 1'b1;
+    u_ring.wait_idle();
+    if (u_ring.responses.size() != 1) begin
+      fail("no response to the STATUS read just after a ring reset");
+    end else begin
+      value = u_ring.responses[0].data;
+      if (value[3] !== 1'b0 || value[0] !== 1'b0)
+        fail($sformatf("STATUS %h in the first cycles after a ring reset, expected no status word yet", value));
+    end
+    u_ring.discard_responses();
+
+    // the idle core and its write error arrive in one status word
+    start = $realtime;
+    do begin
+      read_register(STATUS, value);
+      if (value[3] !== value[0])
+        fail($sformatf("STATUS %h after a ring reset, idle flag and write error from different status words", value));
+    end while (value[0] !== 1'b1 && $realtime - start < STALE_NS);
+    if (value[3] !== 1'b1)
+      fail($sformatf("STATUS %h 2 us after a ring reset, expected the write error again", value));
+
+    between_edges();
+    rst_n = 1'b0;
+    #(RESET_NS);
+    rst_n = 1'b1;
+    #(STALE_NS);
+    read_register(STATUS, value);
+    if (value[3:0] !== 4'b0101)
+      fail($sformatf("STATUS %h after a core reset, expected idle, out of reset and no write error", value));
+  endtask
+
+  // Both clocks come back to one phase every clock_pattern ring cycles. A core reset released at that
+  // phase starts the status words at the same cycles in every pass.
+  localparam real RING_PERIOD_NS = 50.0;
+
+  int clock_pattern;
+  realtime pattern_origin;
+
+  initial pattern_origin = -1.0;
+
+  task automatic release_core_aligned(output longint release_cycle);
+    real ratio;
+
+    if (pattern_origin < 0) begin
+      for (clock_pattern = 1; clock_pattern < 10000; clock_pattern++) begin
+        ratio = clock_pattern * RING_PERIOD_NS / period_ns;
+        if (ratio - $floor(ratio + 0.5) < 1.0e-6 && $floor(ratio + 0.5) - ratio < 1.0e-6)
+          break;
+      end
+      @(posedge ring_clk);
+      pattern_origin = $realtime;
+    end
+    do
+      @(posedge ring_clk);
+    while (longint'($floor(($realtime - pattern_origin) / RING_PERIOD_NS + 0.5)) % clock_pattern != 0);
+    @(negedge clk);
+    #1;
+    rst_n = 1'b1;
+    release_cycle = cycle;
+  endtask
+
+  // The write error is set one cycle ahead of the idle term, and only a status word loaded in the
+  // cycle between them shows a flag that comes later. The last response is therefore given at each
+  // cycle of one status word in turn, counted from an aligned core reset, and back-to-back STATUS
+  // reads see every status word that reaches the ring domain.
+  localparam int SWEEP_MARGIN = 500;
+  localparam int SWEEP_LEAD = 40;
+  localparam int SWEEP_READS = 30;
+
+  task automatic run_flag_sweep();
+    longint release_cycle;
+    longint due;
+    logic [31:0] value;
+    int offsets;
+    bit idle_seen;
+
+    u_memory.error_period = 0;
+    u_memory.error_last = 1'b1;
+    configure(0, 100, 100, 0, 0);
+    offsets = int'($ceil(3.0 * RING_PERIOD_NS / period_ns)) + 1;
+    due = 0;
+    for (int offset = 0; offset < offsets; offset++) begin
+      between_edges();
+      rst_n = 1'b0;
+      #(RESET_NS / 2.0);
+      load_case(suffix);
+      u_memory.clear_memory();
+      #(RESET_NS / 2.0);
+      release_core_aligned(release_cycle);
+      expect_core_counters_cleared();
+
+      read_snapshots(snapshot_base);
+      first_written = 1'b0;
+      u_memory.hold_last = 1'b1;
+      run_frames();
+      while (!u_memory.holding() && cycle - release_cycle < 400000)
+        @(posedge clk);
+      if (!u_memory.holding()) begin
+        fail($sformatf("sweep pass %0d never reaches its last response", offset));
+        return;
+      end
+      if (due == 0)
+        due = cycle - release_cycle + SWEEP_MARGIN;
+      else if (cycle - release_cycle > due - SWEEP_LEAD)
+        fail($sformatf("sweep pass %0d reaches its last response %0d cycles after the core reset, later than the first pass allows",
+                       offset, cycle - release_cycle));
+
+      // reads from before the response until well after the core turns idle
+      while (cycle < release_cycle + due + offset - SWEEP_LEAD)
+        @(posedge clk);
+      u_ring.discard_responses();
+      for (int read = 0; read < SWEEP_READS; read++)
+        u_ring.push_packet(3'd0, STATUS, 32'h0);
+      u_ring.push_gap(1);
+      while (cycle < release_cycle + due + offset)
+        @(posedge clk);
+      #1;
+      u_memory.hold_last = 1'b0;
+      u_ring.wait_idle();
+
+      idle_seen = 1'b0;
+      if (u_ring.responses.size() != SWEEP_READS)
+        fail($sformatf("%0d responses to %0d back-to-back STATUS reads", u_ring.responses.size(), SWEEP_READS));
+      foreach (u_ring.responses[index]) begin
+        value = u_ring.responses[index].data;
+        if (!idle_seen && value[0] === 1'b1) begin
+          idle_seen = 1'b1;
+          if (value[3] !== 1'b1)
+            fail($sformatf("STATUS %h is the first to show the core idle after the last response, given at sweep offset %0d, and misses the write error",
+                           value, offset));
+        end
+      end
+      if (!idle_seen)
+        fail($sformatf("none of %0d back-to-back STATUS reads shows the core idle after the last response", SWEEP_READS));
+      u_ring.discard_responses();
+      wait_core_done(int'(expected_counters[0]));
+    end
+  endtask
+
   task automatic configure(input int gap, input int awready, input int wready, input int delay, input int other);
     u_source.gap_percent = gap;
     u_memory.awready_percent = awready;
@@ -1245,6 +1464,10 @@
       run_empty_frames();
     if (test == "scanline_boundary")
       run_spaced_part();
+    if (test == "error_response") begin
+      run_last_error_part();
+      run_flag_sweep();
+    end
     if (test == "workload")
       report_throughput();
     finish_run();
