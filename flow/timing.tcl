source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/place.odb

# A query in the constraints that finds nothing, pattern by pattern, fails the stage.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [unchecked_COMMAND {*}$args]
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" in $options} {
            return $found
        }
        if {"-of_objects" in $options || ![llength $patterns]} {
            if {![llength $found]} {
                lappend ::unmatched "COMMAND $args"
            }
            return $found
        }
        foreach pattern $patterns {
            if {![llength [unchecked_COMMAND -quiet {*}$options $pattern]]} {
                lappend ::unmatched "COMMAND $pattern"
            }
        }
        return $found
    }]
}

set mode $::env(TIMING_MODE)
set sdc [expr {[info exists ::env(CONSTRAINTS)] ? "$::env(CONSTRAINTS)$mode.sdc" : "constraints/$mode.sdc"}]
read_sdc $sdc

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing_$mode.rpt
set summary [open $report w]
puts $summary "corner [file rootname [file tail [lindex $::env(LIB_FILES) 0]]]"
puts $summary "constraints $sdc"
puts $summary "wns_ns [format %.3f [expr {min(0.0, [worst_slack -max])}]]"
puts $summary "tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "worst_setup_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "worst_hold_slack_ns [format %.3f [worst_slack -min]]"
close $summary
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $report

set checks $::env(REPORTS_DIR)/place_check_setup_$mode.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $checks
set file [open $checks]
set problems [string trim [read $file]]
close $file

# Spare flip-flops have their clock pins tied low until an ECO takes them, so they alone may be
# unclocked.
set lines [split $problems \n]
if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $lines 0] -> count]} {
    set listed [lrange $lines 1 $count]
    if {[llength [lsearch -all -regexp $listed {^\s*spare_\d+_dff/CLK$}]] == $count} {
        set problems [string trim [join [lrange $lines [expr {$count + 1}] end] \n]]
        puts "timing: $count spare flip-flops unclocked, their clock pins tied"
    }
}

if {[llength $unmatched]} {
    error "timing: [llength $unmatched] queries in $sdc match nothing: [join $unmatched {; }]"
}
if {$problems ne ""} {
    error "timing: check_setup is not clean ($checks)"
}
