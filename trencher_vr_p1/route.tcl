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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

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

# global route
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
write_global_route_segments $::env(RESULTS_DIR)/global_route.segments

# repair on the global routes and power recovery
estimate_parasitics -global_routing
global_route -start_incremental
source [file join trencher_vr_p1 recovery.tcl]
keep_port_cells
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
recover_power $::env(RECOVERY_NETLIST) $::env(RECOVERY_SETUP_MARGIN) $::env(REPORTS_DIR)/recovery_route.txt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

# Detailed routing starts from a global route within the adjusted capacity where it can. Cells in
# a gcell over it get a site of padding on each side and are legalised again, and the nets are
# routed globally anew, for up to ROUTE_RELIEF_ROUNDS rounds. The gcells still over it are listed.
set relief [open $::env(REPORTS_DIR)/route_relief.txt w]
set boxes [congested $::env(REPORTS_DIR)/congestion_repaired.rpt]
set padded {}
for {set round 1} {[llength $boxes] && $round <= $::env(ROUTE_RELIEF_ROUNDS)} {incr round} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            set x [expr {$x / double($dbu)}]
            set y [expr {$y / double($dbu)}]
            if {$x >= $x0 - 3 && $x <= $x1 && $y >= $y0 - 3 && $y <= $y1 && [$inst getName] ni $padded} {
                lappend padded [$inst getName]
            }
        }
    }
    puts $relief "round $round gcells [llength $boxes] padded_cells [llength $padded]"
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    detailed_placement
    global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_relief.rpt -verbose
    set boxes [congested $::env(REPORTS_DIR)/congestion_relief.rpt]
}
puts $relief "after relief [llength $boxes] gcells over the adjusted capacity"
foreach box $boxes {
    puts $relief "gcell [join $box]"
}

# hold at every corner, on the routes that detailed routing starts from
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# setup in shift at the slow corner
# ring_clk runs at 40 ns in shift and 50 ns in function, so its paths have 10 ns less in shift,
# which the functional repair and recovery above never see. They are repaired under the shift
# constraints, which stay loaded for the rest of the stage.
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set shift_before [worst_slack -max]
repair_timing -setup -setup_margin $::env(SHIFT_SETUP_SLACK_MARGIN) -skip_last_gasp
set shift_report [open $::env(REPORTS_DIR)/shift_repair.txt w]
puts $shift_report "shift setup_ns before [format %.3f $shift_before] after [format %.3f [worst_slack -max]] margin $::env(SHIFT_SETUP_SLACK_MARGIN)"
close $shift_report

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
set boxes [congested $::env(REPORTS_DIR)/congestion_final.rpt]
puts $relief "after hold repair [llength $boxes] gcells over the adjusted capacity"
foreach box $boxes {
    puts $relief "gcell [join $box]"
}
close $relief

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
