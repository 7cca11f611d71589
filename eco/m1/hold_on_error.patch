--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -293,14 +293,17 @@
 
   // register file
   logic            frame_enable;
+  logic            hold_on_error;
   logic [9:2]      register_clk;
   frame_parameters settings;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       frame_enable <= 1'b0;
+      hold_on_error <= 1'b0;
     end else if (register_write && address == ADDRESS_CTRL) begin
       frame_enable <= write_data[0];
+      hold_on_error <= write_data[1];
     end
   end
 
@@ -474,6 +477,7 @@
   logic            snapshot_pending;
   logic            snapshot_answer;
   logic            snapshot_dismiss;
+  logic            start_enable;
   logic            snapshot_clk;
   logic [2:0]      write_gray;
   logic [1:0]      frames_in_flight;
@@ -489,7 +493,8 @@
   );
 
   assign snapshot_pending = ring_link && snapshot_request_seen != snapshot_acknowledge;
-  assign snapshot_answer = snapshot_pending && core_running && frame_enable && !table_busy;
+  assign start_enable = frame_enable && !(hold_on_error && write_error_copy && status_fresh);
+  assign snapshot_answer = snapshot_pending && core_running && start_enable && !table_busy;
 
   // a request left over from before a core reset is acknowledged unanswered
   assign snapshot_dismiss = snapshot_pending && !core_running;
@@ -551,7 +556,7 @@
   // register reads
   always_comb begin
     case (address)
-      ADDRESS_CTRL:          read_value = {31'd0, frame_enable};
+      ADDRESS_CTRL:          read_value = {30'd0, hold_on_error, frame_enable};
       ADDRESS_STATUS:        read_value = {16'd0, snapshots, 4'd0, write_error_copy && status_fresh, core_running, frames_in_flight != 2'd0, core_idle};
       ADDRESS_THRESHOLD:     read_value = {24'd0, threshold};
       ADDRESS_FRAME_BASE:    read_value = {frame_base, 2'd0};
