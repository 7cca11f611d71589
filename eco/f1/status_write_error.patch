--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -79,6 +79,7 @@
   } frame_parameters;
 
   typedef struct packed {
+    logic        error;
     logic [2:0]  index;
     logic        idle;
     logic [1:0]  done;
@@ -409,6 +410,7 @@
   logic [1:0] done_reference;
   logic       core_idle_copy;
   logic       core_idle;
+  logic       write_error_copy;
 
   sync_cell u_status_request (
     .clk   (ring_clk),
@@ -454,12 +456,14 @@
       status_fresh <= 1'b0;
       done_reference <= 2'd0;
       core_idle_copy <= 1'b0;
+      write_error_copy <= 1'b0;
     end else if (!core_running) begin
       status_fresh <= 1'b0;
     end else if (status_arrival) begin
       status_fresh <= 1'b1;
       done_reference <= status_hold.done;
       core_idle_copy <= status_hold.idle;
+      write_error_copy <= status_hold.error;
     end
   end
 
@@ -548,7 +552,7 @@
   always_comb begin
     case (address)
       ADDRESS_CTRL:          read_value = {31'd0, frame_enable};
-      ADDRESS_STATUS:        read_value = {16'd0, snapshots, 5'd0, core_running, frames_in_flight != 2'd0, core_idle};
+      ADDRESS_STATUS:        read_value = {16'd0, snapshots, 4'd0, write_error_copy && status_fresh, core_running, frames_in_flight != 2'd0, core_idle};
       ADDRESS_THRESHOLD:     read_value = {24'd0, threshold};
       ADDRESS_FRAME_BASE:    read_value = {frame_base, 2'd0};
       ADDRESS_FRAME_STRIDE:  read_value = {frame_stride, 2'd0};
@@ -605,6 +609,7 @@
   logic [31:0] frames_done;
   logic [31:0] b_responses;
   logic [31:0] b_errors;
+  logic        write_error;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -633,6 +638,7 @@
       frames_done <= 32'd0;
       b_responses <= 32'd0;
       b_errors <= 32'd0;
+      write_error <= 1'b0;
     end else begin
       fed_cycles <= fed_cycles + {31'd0, fed_step};
       lane_pairs <= lane_pairs + {30'd0, lane_step};
@@ -640,6 +646,7 @@
       frames_done <= frames_done + {31'd0, done_step};
       b_responses <= b_responses + {31'd0, response_step};
       b_errors <= b_errors + {31'd0, error_step};
+      write_error <= write_error || error_step;
     end
   end
 
@@ -809,6 +816,7 @@
 
   always_ff @(posedge status_clk) begin
     status_hold <= '{
+      error: write_error,
       index: status_index,
       idle:  core_frames == 2'd0 && !snapshot_waiting && !frame_start_request,
       done:  frames_done[1:0],
