# hold is repaired at every corner
set corner_names {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
source [file join flow corners.tcl]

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
# A level that keeps another level's pins keeps its clk pin too.
if {![info exists ::env(OUTLINE_DEF)]} {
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
} else {
    lassign [[$block findBTerm clk] getFirstPinLocation] placed pin_x pin_y
    set pin_x [expr {$pin_x / double($dbu)}]
    puts "cts: clk pin kept at x [format %.2f $pin_x] um"
}

# clock gates of clk
set gates [get_cells -filter "is_clock_gate" -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
set gated [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]

# tree of ring_clk by the builder, ahead of the one of clk
set_cts_config -skip_nets [concat clk [lmap net $gated {get_full_name $net}]]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_sink_slew $::env(CTS_SINK_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.txt

# The builder's trees of clk were 9 to 12 levels deep and moved by a nanosecond between
# neighbouring settings, so clk gets a tree of its own: hubs and branches in the middle of the
# sinks under the trunk, taps over groups of leaves, and leaves over clusters of registers.
# A clock gate hangs on a hub beside the branches and drives its leaves through a buffer of
# its own, so that its registers see as many cells as the rest.

proc location {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc inputs {buffers} {
    get_pins -of_objects $buffers -filter "direction == input"
}

proc loads {cell} {
    get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"
}

# Loads are cut at the median across the longer side until each group has at most size pins
# and spans at most span microns, counted with the driver's place where one is given.
proc cut {loads size span {place {}}} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    if {$place ne ""} {
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] == 1 || [llength $loads] <= $size && $extent <= $span} {
        return [list $loads]
    }
    set sorted [lsort -real -index $axis $loads]
    set count [expr {max(2, int(ceil([llength $loads] / double($size))))}]
    set split [expr {round([llength $sorted] * ($count / 2) / double($count))}]
    concat [cut [lrange $sorted 0 [expr {$split - 1}]] $size $span $place] [cut [lrange $sorted $split end] $size $span $place]
}

# one buffer for each group, at the group's centroid unless a place is given
proc drive {pins size span cell name {place {}}} {
    set buffers {}
    foreach group [cut [lmap pin $pins {list $pin {*}[location $pin]}] $size $span $place] {
        set where $place
        if {$where eq ""} {
            set where [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
                [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]]
        }
        lappend buffers [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 0}] \
            -location $where -buffer_name $name -net_name $name]
    }
    detailed_placement
    return $buffers
}

# leaves behind the clock gates
set leaf_buffer [lindex $::env(CTS_LEAF_BUFFERS) 0]
set leaves {}
set gate_buffers {}
foreach gate $gates {
    replace_cell $gate $::env(CTS_GATE_CELL)
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set gate_leaves [drive [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] \
        $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER) $leaf_buffer clock_leaf]
    # A gate buffer drives at most as many leaves as a tap, within a tap's span, so a gate with
    # many or scattered registers gets several, all beside the gate.
    set buffers {}
    foreach group [cut [lmap pin [inputs $gate_leaves] {list $pin {*}[location $pin]}] $::env(CTS_TAP_SIZE) $::env(CTS_TAP_SPAN)] {
        lappend buffers [insert_buffer -buffer_cell $::env(CTS_TREE_BUFFER) -load_pins [lmap load $group {lindex $load 0}] \
            -location [location $output] -buffer_name clock_gate_buffer -net_name clock_gate_buffer]
    }
    detailed_placement
    lappend gate_buffers {*}$buffers
    lappend leaves {*}$gate_leaves
}

# leaves and taps
set gate_pins [get_pins -of_objects $gates -filter "direction == input && is_clock"]
set sinks {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    if {$pin ni $gate_pins} {
        lappend sinks $pin
    }
}
set sink_leaves [drive $sinks $::env(CTS_CLUSTER_SIZE) $::env(CTS_CLUSTER_DIAMETER) $leaf_buffer clock_leaf]
set taps [drive [inputs $sink_leaves] $::env(CTS_TAP_SIZE) $::env(CTS_TAP_SPAN) $::env(CTS_TREE_BUFFER) clock_tap]
lappend leaves {*}$sink_leaves

# branches and hubs in the middle of the sinks
set ys [lmap pin $sinks {lindex [location $pin] 1}]
set centre [list $pin_x [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
set branches [drive [inputs $taps] $::env(CTS_BRANCH_SIZE) $::env(CTS_BRANCH_SPAN) $::env(CTS_TREE_BUFFER) clock_branch $centre]
set hubs [drive [inputs $branches] $::env(CTS_HUB_SIZE) 1e6 $::env(CTS_TREE_BUFFER) clock_hub $centre]
set branch_hubs $hubs

# Clock gates sit beside their registers, across the die, so they hang on hubs of their own in
# the middle, up to CTS_GATE_HUB_SIZE gates within CTS_GATE_HUB_SPAN to each, so that a hub
# drives one long wire to a group of gates. Four gates to a hub without a span let one hub
# reach gates 1.6 mm apart, with a slew of 0.73 ns.
set gate_hubs {}
foreach group [cut [lmap pin $gate_pins {list $pin {*}[location $pin]}] $::env(CTS_GATE_HUB_SIZE) $::env(CTS_GATE_HUB_SPAN)] {
    lappend gate_hubs [insert_buffer -buffer_cell $::env(CTS_TREE_BUFFER) -load_pins [lmap load $group {lindex $load 0}] \
        -location $centre -buffer_name clock_hub -net_name clock_hub]
}
detailed_placement
lappend hubs {*}$gate_hubs

# roots under the pin
# The gate hubs take roots of their own, at most CTS_GATE_ROOT_SIZE hubs to each: one root
# with 32 hubs and its trunk had a slew of 0.71 ns at ss, and one with the 39 gate hubs 0.80 ns.
set root_place [list $pin_x [expr {$pin_y / double($dbu) - 20}]]
set root [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [inputs $branch_hubs] \
    -location $root_place -buffer_name clock_root -net_name clock_trunk]
set roots [list $root]
foreach group [cut [lmap pin [inputs $gate_hubs] {list $pin {*}[location $pin]}] $::env(CTS_GATE_ROOT_SIZE) 1e6] {
    lappend roots [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [lmap load $group {lindex $load 0}] \
        -location $root_place -buffer_name clock_root -net_name clock_trunk]
}
detailed_placement
puts "cts: clk tree of [llength $hubs] hubs, [llength $branches] branches, [llength $taps] taps,\
    [llength $gate_buffers] gate buffers and [llength $leaves] leaves"

# latest register arrival below a cell of the tree
proc latest {cell tree} {
    set time 0.0
    foreach pin [loads $cell] {
        set load [get_cells -of_objects $pin]
        if {[dict exists $tree [get_full_name $load]]} {
            set time [expr {max($time, [latest $load $tree])}]
        } else {
            set time [expr {max($time, [get_property $pin arrival_max_rise])}]
        }
    }
    return $time
}

set tree {}
foreach cell [concat $hubs $branches $gates $gate_buffers $taps $leaves] {
    dict set tree [get_full_name $cell] 1
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {latest $leaf $tree}]]

# latest gates and registers before balancing
set late_gates [lsort -real -decreasing -index 1 [lmap gate $gates {list [get_full_name $gate] [latest $gate $tree]}]]
puts "cts: before balancing, latest ungated register at [format %.3f [tcl::mathfunc::max {*}[lmap leaf $sink_leaves {latest $leaf $tree}]]] ns,\
    latest gated one at [format %.3f [lindex $late_gates 0 1]] ns behind [lindex $late_gates 0 0]"
foreach entry [lrange $late_gates 0 11] {
    puts "cts: gate [lindex $entry 0] latest register at [format %.3f [lindex $entry 1]] ns"
}

# delay in front of early branches and taps
# A branch, tap or gate buffer whose registers all arrive over CTS_PAD_DELAY before the latest
# one gets a small buffer in front, and taps can get two. A gate buffer can get three, since
# that of a single SRAM pin behind its own gate is still early after two.
set pads {}
foreach level [list $branches [concat $taps $gate_buffers] [concat $taps $gate_buffers] $gate_buffers] {
    set early {}
    foreach cell $level {
        if {$latest - [latest $cell $tree] > $::env(CTS_PAD_DELAY)} {
            lappend early $cell
        }
    }
    foreach cell $early {
        set pad [insert_buffer -buffer_cell $::env(CTS_PAD_BUFFER) -load_pins [inputs $cell] \
            -location [location [inputs $cell]] -buffer_name clock_pad -net_name clock_pad]
        lappend pads $pad
        dict set tree [get_full_name $pad] 1
    }
}
detailed_placement
estimate_parasitics -placement

# smaller leaves where registers are early
# A leaf whose registers arrive over CTS_BALANCE_STEP early takes the next cell of
# CTS_LEAF_BUFFERS, twice at most. It goes back where that made it the latest or took the
# clock slew at its registers over CTS_LEAF_SLEW.
foreach round {1 2} {
    set smaller {}
    foreach leaf $leaves {
        set master [get_name [get_lib_cells -of_objects $leaf]]
        set next [lindex $::env(CTS_LEAF_BUFFERS) [expr {[lsearch $::env(CTS_LEAF_BUFFERS) $master] + 1}]]
        if {$next ne "" && $latest - [latest $leaf $tree] > $::env(CTS_BALANCE_STEP)} {
            lappend smaller $leaf $master $next
        }
    }
    foreach {leaf master next} $smaller {
        replace_cell $leaf $next
    }
    set kept 0
    foreach {leaf master next} $smaller {
        if {[latest $leaf $tree] > $latest || [tcl::mathfunc::max {*}[lmap pin [loads $leaf] {get_property $pin slew_max_rise}]] > $::env(CTS_LEAF_SLEW)} {
            replace_cell $leaf $master
        } else {
            incr kept
        }
    }
    puts "cts: [llength $pads] pads, $kept of [expr {[llength $smaller] / 3}] early leaves one size down"
}
puts "cts: latest register at [format %.3f [tcl::mathfunc::max {*}[lmap leaf $leaves {latest $leaf $tree}]]] ns, [format %.3f $latest] ns before"

# tree kept through repair
set_dont_touch [concat $roots $hubs $branches $gates $gate_buffers $taps $leaves $pads]

# trunk at double width and spacing, hubs and branches at double spacing
# At double width the branches were stepped between met3 and met4 through the central channel
# and came out up to 0.14 ns later than estimated, so they keep the default width.
create_ndr -name clock_trunk -width [list $::env(MIN_CLK_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2] \
    -spacing [list $::env(MIN_CLK_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2]
create_ndr -name clock_branch -spacing [list $::env(MIN_CLK_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2]
foreach cell $roots {
    assign_ndr -ndr clock_trunk -net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}
foreach cell [concat $hubs $branches] {
    assign_ndr -ndr clock_branch -net [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, then hold at every corner, port cells held
# The tree stays as built, so that the port registers keep their place in it.
source [file join trencher_vr_p1 recovery.tcl]
keep_port_cells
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
