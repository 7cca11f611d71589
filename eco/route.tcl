source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(RESULTS_DIR)/repair.odb
source [file join [file dirname [info script]] edit.tcl]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco route: $unrouted nets to route"

# guides for every net, wires for the nets without
# The router keeps the sound wires that it finds and routes only the nets that have none.
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
proc route {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
route

# antennas on the new wires, with the flow's margin, then the route again
# Cells that the repair adds take the place of filler like the repair's buffers.
set insts {}
foreach inst [$block getInsts] {
    dict set insts [$inst getName] 1
}
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(DETAILED_ANTENNA_MARGIN)
load_rows
set removed {}
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $insts [$inst getName]]} continue
    set box [$inst getBBox]
    place_beside $inst [$box xMin] [$box yMin]
    unroute $inst
    $inst rename eco_[$inst getName]
    lappend added $inst
}
legalize $added
route
puts "eco route: [llength $added] antenna cells, [llength $removed] filler and decap cells removed"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def
