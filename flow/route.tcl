source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# global route
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
write_global_route_segments $::env(RESULTS_DIR)/global_route.segments

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

# antennas
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# antennas again on the detailed wires
# A repair on the global routes alone left long met4 nets near their limit once routed.
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(DETAILED_ANTENNA_MARGIN)
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
