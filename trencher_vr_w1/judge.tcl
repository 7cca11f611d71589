source [file join flow libraries.tcl]

read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set capacity $::env(W1_JUDGE_CAPACITY)
set report [open $::env(REPORTS_DIR)/judge_$capacity.txt w]

proc middle {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc unit_of {inst} {
    lindex [split [$inst getName] ./] 0
}

proc worst_path {label args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        error "judge: no path for $label"
    }
    set path [lindex $paths 0]
    puts $::report [format "%s_slack_ns %.3f from %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max {*}$args -fields {slew cap fanout} -digits 3 \
        >> $::env(REPORTS_DIR)/judge_paths.rpt
}

if {$capacity eq "adjusted"} {
    # compositor's centre and the flip-flops that drive the line SRAMs' write data
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[unit_of $inst] ne "u_compositor"} continue
        lassign [middle $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        error "judge: no compositor cell"
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set flops {}
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ni $::env(SRAM_MACRO) || ![string match u_line* [unit_of $sram]]} continue
        foreach iterm [$sram getITerms] {
            if {![string match {din0*} [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [regexp {__s?df} [[[$other getInst] getMaster] getName]]} {
                    dict set flops [$other getInst] 1
                }
            }
        }
    }
    set far 0.0
    set farthest ""
    foreach flop [dict keys $flops] {
        lassign [middle $flop] x y
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance > $far} {
            set far $distance
            set farthest $flop
        }
    }
    puts $report [format "compositor_centre_um %.1f %.1f over %d cells" {*}$centre $count]
    puts $report [format "din0_flops %d" [dict size $flops]]
    puts $report [format "farthest_din0_flop_um %.1f %s at %.1f %.1f" $far [$farthest getName] {*}[middle $farthest]]

    # placed slack at ss: the blend loop into the line SRAMs' write data, and the skip engine's search
    estimate_parasitics -placement
    file delete $::env(REPORTS_DIR)/judge_paths.rpt
    set d_pins [get_pins -of_objects [get_cells [lmap flop [dict keys $flops] {$flop getName}]] -filter "direction == input && name == D"]
    worst_path blend -to $d_pins
    set skip [get_cells {u_skip_engine.*}]
    worst_path skip_search -from $skip -to $skip
    puts $report [format "worst_setup_slack_ns %.3f" [worst_slack -max]]
} else {
    # the routing layers' whole capacity
    set adjustments {}
    foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
        lappend adjustments $layer 0.0
    }
    set ::env(ROUTING_LAYER_ADJUSTMENTS) $adjustments
}

# global route, at the flow's layer shares or at none
# The router writes no congestion report where nothing is over, so an old one goes first.
file delete $::env(REPORTS_DIR)/judge_${capacity}_congestion.rpt
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/judge_${capacity}_congestion.rpt \
    -verbose -allow_congestion
write_global_route_segments $::env(RESULTS_DIR)/judge_$capacity.segments
close $report
