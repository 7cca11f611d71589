set corner_names {ss_100C_1v60}
source [file join [file dirname [info script]] .. flow corners.tcl]
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(CHECK_REPORT)].spef
write_spef $spef
read_spef $spef

# Each input port's first cells and the net that each drives, at ss: loads, total capacitance
# (pins and wire, late) and the worst slew at the driver. With PORT_BASE_REPORT, the
# capacitance of every such net is held to the start's: no port buffer may take new load.
set tolerance 0.5
set unclocked {clk ring_clk}

proc figures {net} {
    with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> cap]
        && ![regexp {Total capacitance: ([0-9.]+)} $text -> cap]} {
        error "check_port_buffers: no capacitance of [get_full_name $net] in: $text"
    }
    if {![regexp {Number of loads: ([0-9]+)} $text -> loads]} {
        error "check_port_buffers: no load count of [get_full_name $net]"
    }
    list $loads [expr {$cap * 1000.0}]
}

proc worst_slew {pin} {
    with_output_to_variable text [list report_slews -digits 6 $pin]
    set values [regexp -all -inline {\d+\.\d+} $text]
    if {![llength $values]} {
        error "check_port_buffers: no slew at $pin"
    }
    tcl::mathfunc::max {*}$values
}

set rows {}
set ports {}
foreach object [all_inputs] {
    lappend ports [get_full_name $object]
}
foreach port [lsort $ports] {
    if {$port in $unclocked} {
        continue
    }
    foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[llength $cell] != 1} {
            error "check_port_buffers: [get_full_name $load] has no single cell"
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} {
                continue
            }
            lassign [figures $net] loads cap
            lappend rows [list $port [get_full_name $cell] [get_property $cell ref_name] \
                [get_full_name $net] $loads $cap [worst_slew [get_full_name $output]]]
        }
    }
}

set base {}
if {[info exists ::env(PORT_BASE_REPORT)]} {
    set handle [open $::env(PORT_BASE_REPORT)]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "port"} {
            dict set base [lindex $line 1]/[lindex $line 3] [list [lindex $line 8] [lindex $line 10] [lindex $line 12]]
        }
    }
    close $handle
    if {![dict size $base]} {
        error "check_port_buffers: no port line in $::env(PORT_BASE_REPORT)"
    }
}

# With PORT_LIMIT_REPORT, a level without a start is held to the largest capacitance that any
# port buffer drives in that report: no port buffer may be loaded more than the worst of the
# base revision's.
set limit ""
if {[info exists ::env(PORT_LIMIT_REPORT)]} {
    set handle [open $::env(PORT_LIMIT_REPORT)]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "port"} {
            set value [lindex $line 10]
            if {$limit eq "" || $value > $limit} {
                set limit $value
            }
        }
    }
    close $handle
    if {$limit eq ""} {
        error "check_port_buffers: no port line in $::env(PORT_LIMIT_REPORT)"
    }
}

set report [open $::env(CHECK_REPORT) w]
set failures 0
foreach row $rows {
    lassign $row port cell master net loads cap slew
    set line [format "port %s buffer %s %s net %s loads %d cap_ff %.1f slew_ns %.3f" \
        $port $cell $master $net $loads $cap $slew]
    if {[dict size $base]} {
        if {![dict exists $base $port/$cell]} {
            incr failures
            puts $report "FAIL $line, not a port buffer at the start"
            continue
        }
        lassign [dict get $base $port/$cell] start_loads start_cap start_slew
        set state [expr {$cap <= $start_cap + $tolerance ? "PASS" : "FAIL"}]
        if {$state eq "FAIL"} {
            incr failures
        }
        if {abs($cap - $start_cap) > $tolerance || $loads != $start_loads} {
            puts $report "$state $line, start $start_loads loads $start_cap fF $start_slew ns"
        }
    } elseif {$limit ne ""} {
        if {$cap > $limit + $tolerance} {
            incr failures
            puts $report "FAIL $line, over the limit of $limit fF"
        } else {
            puts $report $line
        }
    } else {
        puts $report $line
    }
}
if {$limit ne ""} {
    puts $report "[expr {$failures ? "FAIL" : "PASS"}] port buffers [llength $rows] nets, $failures with more than $limit fF (the worst in $::env(PORT_LIMIT_REPORT))"
}
if {[dict size $base]} {
    puts $report "[expr {$failures ? "FAIL" : "PASS"}] port buffers [llength $rows] nets, $failures with more than $tolerance fF over the start"
}
close $report
puts "check_port_buffers: [llength $rows] port buffer nets, $failures failures"
if {$failures} {
    exit 1
}
