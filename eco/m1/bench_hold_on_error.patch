--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -94,7 +94,7 @@
 
   function automatic logic [31:0] field_mask(input logic [7:0] address);
     case (address)
-      8'h00: return 32'h0000_0001;
+      8'h00: return 32'h0000_0003;
       8'h01: return 32'h0000_ff0f;
       8'h02: return 32'h0000_00ff;
       8'h03: return 32'hffff_fffc;
--- a/tb/trencher_vr_tb.sv
+++ b/tb/trencher_vr_tb.sv
@@ -475,6 +475,7 @@
 
   // frames
   string suffix;
+  logic [31:0] start_control;
   bit first_written;
   bit check_snapshots;
   int snapshot_base;
@@ -513,7 +514,7 @@
         if (frame > 0 || !first_written)
           write_frame_registers(frame);
         if (frame == 0)
-          write_register(CTRL, 32'h1);
+          write_register(CTRL, start_control);
         if (test == "frames" && frame == 0)
           fork
             hold_responses(1);
@@ -1360,6 +1361,208 @@
     end
   endtask
 
+  // CTRL[1], hold on write error
+  localparam real START_NS = 5000.0;
+  localparam real HELD_NS = 6000.0;
+
+  task automatic expect_start(input int target, input string situation);
+    logic [31:0] status;
+    realtime start;
+
+    start = $realtime;
+    forever begin
+      read_register(STATUS, status);
+      if (8'(snapshots_of(status) - target) < 8'd128)
+        return;
+      if ($realtime - start > START_NS) begin
+        fail($sformatf("%s: no snapshot answered within %0.0f ns, STATUS %h", situation, START_NS, status));
+        return;
+      end
+    end
+  endtask
+
+  // No snapshot answered and the error count unchanged. The loader takes the header and the next two beats into its
+  // skid queue before it asks for the start.
+  localparam int SKID_BEATS = 3;
+
+  task automatic expect_held(input int count, input int frame, input string situation);
+    logic [31:0] status;
+    logic [31:0] first_errors;
+    logic [31:0] value;
+    realtime start;
+
+    read_register(B_ERRORS, first_errors);
+    start = $realtime;
+    while ($realtime - start < HELD_NS) begin
+      read_register(STATUS, status);
+      if (snapshots_of(status) != (count & 255)) begin
+        fail($sformatf("%s: start of frame %0d answered, STATUS %h", situation, frame, status));
+        return;
+      end
+      if (u_source.next > frame_start[frame] + SKID_BEATS) begin
+        fail($sformatf("%s: beat %0d of the stream taken, with frame %0d starting at beat %0d", situation, u_source.next - 1,
+                       frame, frame_start[frame]));
+        return;
+      end
+    end
+    if (!s_axis_tvalid || s_axis_tready !== 1'b0)
+      fail($sformatf("%s: frame %0d is not waiting with TREADY low", situation, frame));
+    read_register(B_ERRORS, value);
+    if (value != first_errors)
+      fail($sformatf("%s: B_ERRORS went from %0d to %0d", situation, first_errors, value));
+  endtask
+
+  // the cycle in which the stream goes on past the skid queue, once the start is taken
+  longint resume_cycle;
+
+  initial resume_cycle = 0;
+
+  always @(negedge clk)
+    if (resume_cycle < 0 && u_source.next == SKID_BEATS + 1)
+      resume_cycle = u_source.last_cycle;
+
+  task automatic take_start_cycles(input longint release_cycle, output longint cycles);
+    while (resume_cycle < 0 && cycle - release_cycle < 10000)
+      @(posedge clk);
+    cycles = resume_cycle - release_cycle;
+  endtask
+
+  task automatic restart_core();
+    between_edges();
+    rst_n = 1'b0;
+    #(RESET_NS / 2.0);
+    load_case(suffix);
+    u_memory.clear_memory();
+    #(RESET_NS / 2.0);
+    rst_n = 1'b1;
+    expect_core_counters_cleared();
+    first_written = 1'b0;
+  endtask
+
+  // A core reset with the header of frame 0 waiting, released at the same phase of both clocks each
+  // time, so that the start after it comes in the same cycle whenever the hold is off.
+  task automatic restart_core_waiting(output longint release_cycle);
+    between_edges();
+    rst_n = 1'b0;
+    #(RESET_NS / 2.0);
+    load_case(suffix);
+    u_memory.clear_memory();
+    release_frame(0, 0);
+    resume_cycle = -1;
+    #(RESET_NS / 2.0);
+    release_core_aligned(release_cycle);
+    running = 1'b1;
+  endtask
+
+  // frame 0 answered with errors, then frame 1 held by CTRL[1]
+  task automatic hold_second_frame(input string situation);
+    logic [2:0]  status;
+    logic [7:0]  index;
+
+    restart_core();
+    u_memory.error_period = 1;
+    u_memory.hold_last = 1'b0;
+    read_snapshots(snapshot_base);
+    start_cycle = cycle;
+    write_frame_registers(0);
+    write_register(CTRL, 32'h3);
+    running = 1'b1;
+    release_frame(0, 0);
+    wait_frames_done(1);
+    wait_core_idle();
+    if (last_status[3] !== 1'b1)
+      fail($sformatf("STATUS %h as the core turns idle after a frame of error responses, expected the write error", last_status));
+
+    write_frame_registers(1);
+    release_frame(1, 0);
+    expect_held(snapshot_base + 1, 1, situation);
+    index = 8'h5c;
+    table_write(index, ~table_words[index], status);
+    if (status != 3'd1)
+      fail($sformatf("%s: table write answered with status %0d, expected refused", situation, status));
+  endtask
+
+  task automatic run_hold_part();
+    logic [31:0] value;
+    longint release_cycle;
+    longint free_start_cycles;
+    longint held_start_cycles;
+    int count;
+
+    // no stream gaps, so that the beat after the skid queue follows the start in a fixed cycle
+    configure(0, 70, 70, 16, 10);
+    u_memory.error_last = 1'b0;
+    write_register(CTRL, 32'h2);
+    read_register(CTRL, value);
+    if (value !== 32'h2)
+      fail($sformatf("CTRL %h after a write of 2, expected the hold set and starts disabled", value));
+
+    // CTRL[1] at 1 with no write error since the core reset
+    // The first reset clears the flag and its ring copy, so that the timed reset follows no write error.
+    restart_core();
+    u_memory.error_period = 0;
+    write_frame_registers(0);
+    write_register(CTRL, 32'h3);
+    read_snapshots(snapshot_base);
+    restart_core_waiting(release_cycle);
+    expect_start(snapshot_base + 1, "CTRL[1] at 1 with no write error");
+    take_start_cycles(release_cycle, free_start_cycles);
+    first_written = 1'b1;
+    start_cycle = release_cycle;
+    start_control = 32'h3;
+    run_case();
+
+    // released by a write of CTRL[1] to 0
+    hold_second_frame("CTRL[1] at 1 after a write error");
+    write_register(CTRL, 32'h1);
+    expect_start(snapshot_base + 2, "CTRL[1] written 0 with a start held");
+    wait_core_done(2);
+    check_results();
+
+    // rst_n alone with a start held and CTRL[1] still 1
+    write_register(CTRL, 32'h3);
+    load_case(suffix);
+    u_memory.clear_memory();
+    u_memory.error_period = 0;
+    read_snapshots(count);
+    write_frame_registers(0);
+    running = 1'b1;
+    release_frame(0, 0);
+    expect_held(count, 0, "CTRL[1] set again with STATUS[3] at 1");
+    restart_core_waiting(release_cycle);
+    read_register(CTRL, value);
+    if (value !== 32'h3)
+      fail($sformatf("CTRL %h after a core reset, expected 3", value));
+    expect_start(count + 1, "rst_n alone with a start held and CTRL[1] at 1");
+    // the hold is off from the reset on, so the start comes in the same cycle as after a reset with no error
+    take_start_cycles(release_cycle, held_start_cycles);
+    $display("%s: stream resumed %0d cycles after a core reset with a start held, %0d with no write error before it", test,
+             held_start_cycles, free_start_cycles);
+    if (held_start_cycles != free_start_cycles)
+      fail($sformatf("rst_n alone with a start held and CTRL[1] at 1: stream resumed %0d cycles after the reset, against %0d with no write error before it",
+                     held_start_cycles, free_start_cycles));
+    snapshot_base = count;
+    first_written = 1'b1;
+    start_cycle = release_cycle;
+    run_case();
+
+    // ring_rst_n alone with a start held
+    hold_second_frame("CTRL[1] at 1 before a ring reset");
+    assert_ring_reset();
+    after_ring_reset(1'b0);
+    read_register(CTRL, value);
+    if (value !== 32'h0)
+      fail($sformatf("CTRL %h after a ring reset with a start held, expected 0", value));
+    expect_held(0, 1, "ring_rst_n alone with a start held");
+    write_frame_registers(1);
+    write_register(CTRL, 32'h1);
+    expect_start(1, "CTRL[0] written 1 after a ring reset with a start held");
+    // the ring reset cleared the snapshot count, so only frame 1 is counted after it
+    snapshot_base = -1;
+    wait_core_done(2);
+    check_results();
+  endtask
+
   task automatic configure(input int gap, input int awready, input int wready, input int delay, input int other);
     u_source.gap_percent = gap;
     u_memory.awready_percent = awready;
@@ -1453,6 +1656,9 @@
     if (test == "error_response")
       u_memory.error_period = 3;
 
+    // runs without error responses keep the hold set
+    start_control = test == "error_response" ? 32'h1 : 32'h3;
+
     power_up();
     prepare();
     for (int pass = 0; pass < (test == "both_resets" ? 2 : 1); pass++) begin
@@ -1467,6 +1673,7 @@
     if (test == "error_response") begin
       run_last_error_part();
       run_flag_sweep();
+      run_hold_part();
     end
     if (test == "workload")
       report_throughput();
