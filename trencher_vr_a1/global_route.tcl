# global route of the tree stage's database, to judge a floorplan before the route stage:
# overflow, congestion report and setup and hold at ss in the flow's constraints
source [file join flow corners.tcl]

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)

foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/judge_congestion.rpt -verbose -allow_congestion
write_global_route_segments $::env(RESULTS_DIR)/judge_global_route.segments
estimate_parasitics -global_routing

set report [open $::env(REPORTS_DIR)/judge_global_route.txt w]
foreach corner [sta::scenes] {
    set name [$corner name]
    puts $report [format "%s setup_ns %.3f hold_ns %.3f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
close $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $::env(REPORTS_DIR)/judge_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/judge_setup.rpt
