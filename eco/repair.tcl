source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(RESULTS_DIR)/pins.odb
source [file join [file dirname [info script]] edit.tcl]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# Only the port buffers and their nets are open to repair. Every other cell and net, the
# clock tree and the registers among them, stays as built.
set buffers [dict values [port_buffers]]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set masters {}
foreach inst $buffers {
    set cell [get_cells [$inst getName]]
    unset_dont_touch $cell
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects $cell]]
    dict set masters $inst [[$inst getMaster] getName]
}

set insts {}
foreach inst [$block getInsts] {
    dict set insts [$inst getName] 1
}
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}

# repair on the global routes
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set statuses [lock $buffers]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unlock $statuses
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# new cells into the nearest room, and everything new named eco_
load_rows
set removed {}
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $insts [$inst getName]]} continue
    set box [$inst getBBox]
    place_beside $inst [$box xMin] [$box yMin]
    unroute $inst
    lappend added $inst
}
set resized 0
dict for {inst master} $masters {
    if {[[$inst getMaster] getName] ne $master} {
        unroute $inst
        incr resized
    }
}
legalize [concat $added $buffers]
foreach inst $added {
    $inst rename eco_[$inst getName]
}
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]]} {
        $net rename eco_[$net getName]
    }
}

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/eco_repair.txt w]
puts $report "cells_added [llength $added]"
puts $report "buffers_resized $resized"
puts $report "fill_removed [llength $removed]"
foreach corner [sta::scenes] {
    set name [$corner name]
    puts $report "$name worst_setup_ns [format %.3f [worst_slack -max -scene $name]] worst_hold_ns [format %.3f [worst_slack -min -scene $name]]"
}
foreach name $removed {
    puts $report "removed $name"
}
close $report

write_db $::env(RESULTS_DIR)/repair.odb
write_def $::env(RESULTS_DIR)/repair.def
