# hold is repaired at every corner
set corner_names {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
source [file join flow corners.tcl]

read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
write_global_route_segments $::env(RESULTS_DIR)/global_route.segments

# gcell boxes over the adjusted capacity, from a congestion report
proc congested {report_name} {
    set boxes {}
    set file [open $report_name]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $file
    return $boxes
}

# setup repair on the global routes, port cells held
estimate_parasitics -global_routing
global_route -start_incremental
source [file join trencher_vr_p1 recovery.tcl]
keep_port_cells
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
puts "route: [llength [congested $::env(REPORTS_DIR)/congestion_repaired.rpt]] gcells over the adjusted capacity after setup repair"

# hold at every corner, on the routes that detailed routing starts from
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt

# Detailed routing starts only from a global route within the adjusted capacity.
set boxes [congested $::env(REPORTS_DIR)/congestion_final.rpt]
set summary [open $::env(REPORTS_DIR)/route_timing.rpt w]
puts $summary "gcells over the adjusted capacity before detailed routing: [llength $boxes]"
estimate_parasitics -global_routing
foreach corner [sta::scenes] {
    set name [$corner name]
    puts $summary "$name wns_ns [format %.3f [expr {min(0.0, [worst_slack -max -scene $name])}]] tns_ns [format %.3f [total_negative_slack -max -scene $name]] worst_hold_ns [format %.3f [worst_slack -min -scene $name]]"
}
close $summary
write_db $::env(RESULTS_DIR)/route_global.odb
if {[llength $boxes]} {
    error "route: [llength $boxes] gcells over the adjusted capacity before detailed routing"
}

# antennas
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# antennas again on the detailed wires
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(DETAILED_ANTENNA_MARGIN)
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
