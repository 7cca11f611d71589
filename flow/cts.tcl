source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clk pin above the middle of its sinks
# The middle of the bounding box, not the centroid, is taken because it evens out the
# farthest branches, which set the insertion delay.
set x0 1e12
set x1 -1e12
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
}
set port [$block findBTerm clk]
set pin_y [lindex [$port getFirstPinLocation] 2]
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set pin_x [lindex $tracks 0]
foreach track $tracks {
    if {abs($track - ($x0 + $x1) / 2) < abs($pin_x - ($x0 + $x1) / 2)} {
        set pin_x $track
    }
}
foreach other [$block getBTerms] {
    lassign [$other getFirstPinLocation] placed other_x other_y
    if {$other ne $port && $placed && $other_y == $pin_y && abs($other_x - $pin_x) < 2 * [$layer getPitch]} {
        error "cts: the clk pin would land on [$other getName]"
    }
}
set pin_x [expr {$pin_x / double($dbu)}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $pin_x [expr {$pin_y / double($dbu)}]]

# The placer draws the pin to the layer's least area, which can reach past the die edge.
set over [expr {[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] yMax] - [[$block getDieArea] yMax]}]
if {$over > 0} {
    place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $pin_x [expr {($pin_y - $over) / double($dbu)}]]
}
puts "cts: clk pin at x [format %.2f $pin_x] um, sinks from [format %.1f [expr {$x0 / double($dbu)}]] to [format %.1f [expr {$x1 / double($dbu)}]] um"

# trees of clk and ring_clk
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_sink_slew $::env(CTS_SINK_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.txt

# trunk from the root buffer at the pin to the first branch, at double width and spacing
# The rule follows the chain of single loads down from the root and ends with the net that
# branches. The short net from the pin to the root keeps the default rule, because a wide
# wire at the pin leaves the die edge off grid.
create_ndr -name clock_trunk -width [list $::env(MIN_CLK_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2] \
    -spacing [list $::env(MIN_CLK_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2]
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set root [$iterm getInst]
}
set trunk {}
set driver $root
while {[llength $trunk] < 8} {
    set net [[$driver findITerm X] getNet]
    lappend trunk [$net getName]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $driver} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] findITerm X] eq "NULL"} break
    set driver [lindex $loads 0]
}
puts "cts: trunk from [$root getName] over [join $trunk {, }]"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, hold at both
# The tree stays as built, so that the port registers keep their place in it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# legal placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/cts_timing.rpt
set summary [open $report w]
foreach corner [sta::scenes] {
    set name [$corner name]
    puts $summary "$name wns_ns [format %.3f [expr {min(0.0, [worst_slack -max -scene $name])}]] tns_ns [format %.3f [total_negative_slack -max -scene $name]] worst_hold_ns [format %.3f [worst_slack -min -scene $name]]"
}
close $summary
foreach corner [sta::scenes] {
    report_clock_latency -scenes [$corner name] -digits 3 >> $report
}
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $report

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def
