set corner_names {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
source [file join [file dirname [info script]] .. flow corners.tcl]
read_def $::env(CHECK_DEF)

set mode $::env(CLOCK_MODE)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/$mode.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics: extracted from the routed wires, else estimated from placement
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(REPORTS_DIR)/check_clocks_$mode.spef"}]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# targets of the specification
set limits {latency 3.5 skew 0.6 window 0.38}
foreach {name variable} {latency CLOCK_LATENCY_LIMIT skew CLOCK_SKEW_LIMIT window CLOCK_WINDOW_LIMIT} {
    if {[info exists ::env($variable)]} {
        dict set limits $name $::env($variable)
    }
}
set unclocked_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}

# A clock's latency at a pin is taken midway between its early and late arrival, as the port
# budgets count it, so that the derates are not read as skew.
proc latency {pin clock corner edge} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock $edge) r "
    if {[set at [string first $head $text]] < 0} {
        error "check_clocks: no arrival of $clock at [get_full_name $pin]"
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "check_clocks: no $corner arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc worst_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 6 $pin]
    set worst 0.0
    foreach value [regexp -all -inline {\d+\.\d+} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# port registers, through the arcs that the mode's case analysis leaves
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $unclocked_ports} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_property $pin instance]] 1
}

# clock-path slew limit of the constraints, if any
set slew_limit ""
set file [open $sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s} $line] && [regexp {\s([0-9.]+)\s} $line -> value]} {
        set slew_limit $value
    }
}
close $file

set report_name [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/check_clocks_$mode.txt"}]
set report [open $report_name w]
puts $report "mode $mode, [file tail $::env(CHECK_DEF)], parasitics $parasitics"
puts $report "limits: latency [dict get $limits latency] ns, skew [dict get $limits skew] ns, port registers [dict get $limits window] ns from the mean"
puts $report ""
puts $report [format "%-9s %-13s %6s %8s %8s %8s %8s %6s %9s %-44s %9s %s" \
    clock corner sinks min_ns max_ns skew_ns mean_ns ports worst_ns "worst port register" slew_ns "at"]

set failures {}
set figures {}
set sink_counts {}
set sink_clock {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [get_pins -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock"]
    dict set sink_counts $name [llength $sinks]
    foreach pin $sinks {
        dict set sink_clock [[sta::sta_to_db_inst [get_property $pin instance]] getName] $name
    }
    if {![llength $sinks]} {
        lappend failures "sinks/$name none"
        continue
    }
    foreach corner $corner_names {
        set low 1e9
        set high -1e9
        set sum 0.0
        set count 0
        set arrivals {}
        set slew 0.0
        set slew_pin "-"
        foreach pin $sinks {
            set inst [get_property $pin instance]
            set edge [expr {[get_name [get_property $pin liberty_port]] eq "CLK_N" ? "v" : "^"}]
            set time [latency $pin $name $corner ^]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            set pin_slew [worst_slew $pin $corner]
            if {$pin_slew > $slew} {
                set slew $pin_slew
                set slew_pin [get_full_name $pin]
            }
            # the mean is that of the rising-edge registers, macros left out
            if {$edge eq "^" && ![get_property [get_property $inst liberty_cell] is_macro]} {
                set sum [expr {$sum + $time}]
                incr count
                dict set arrivals [get_full_name $inst] $time
            }
        }
        set mean [expr {$sum / $count}]
        set ports 0
        set worst 0.0
        set worst_name "-"
        dict for {inst time} $arrivals {
            if {![dict exists $port_registers $inst]} continue
            incr ports
            if {abs($time - $mean) >= abs($worst)} {
                set worst [expr {$time - $mean}]
                set worst_name $inst
            }
        }
        puts $report [format "%-9s %-13s %6d %8.3f %8.3f %8.3f %8.3f %6d %+9.3f %-44s %9.3f %s" \
            $name $corner [llength $sinks] $low $high [expr {$high - $low}] $mean $ports $worst $worst_name $slew $slew_pin]
        dict set figures $name $corner [list $high [expr {$high - $low}] $worst]
        if {$high > [dict get $limits latency]} {
            lappend failures "latency/$name/$corner [format %.3f $high] ns"
        }
        if {$high - $low > [dict get $limits skew]} {
            lappend failures "skew/$name/$corner [format %.3f [expr {$high - $low}]] ns"
        }
        if {abs($worst) > [dict get $limits window]} {
            lappend failures "window/$name/$corner $worst_name [format %+.3f $worst] ns"
        }
        if {$slew_limit ne "" && $slew > $slew_limit} {
            lappend failures "slew/$name/$corner [format %.3f $slew] ns at a clock pin"
        }
    }
}

# The ECO revision keeps the base revision's tree, so its figures are held to those that the
# same check reported on the base layout.
if {[info exists ::env(CLOCK_BASE_REPORT)]} {
    set tolerance [expr {[info exists ::env(CLOCK_BASE_TOLERANCE)] ? $::env(CLOCK_BASE_TOLERANCE) : 0.01}]
    set base {}
    set base_sinks {}
    set file [open $::env(CLOCK_BASE_REPORT)]
    foreach line [split [read $file] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] >= 9 && [lindex $fields 1] in $corner_names && [string is double [lindex $fields 4]]} {
            lassign $fields name corner sinks low high skew mean ports worst
            dict set base $name $corner [list $high $skew $worst]
            dict set base_sinks $name $sinks
        }
    }
    close $file
    puts $report ""
    puts $report "against the base layout ([file tail $::env(CLOCK_BASE_REPORT)]), tolerance $tolerance ns"
    puts $report [format "%-9s %-13s %10s %10s %10s %10s %10s %10s" \
        clock corner latency_ns base_ns skew_ns base_ns window_ns base_ns]
    dict for {name corners} $figures {
        dict for {corner values} $corners {
            if {![dict exists $base $name $corner]} {
                lappend failures "base/$name/$corner not in [file tail $::env(CLOCK_BASE_REPORT)]"
                continue
            }
            set reference [dict get $base $name $corner]
            puts $report [format "%-9s %-13s %10.3f %10.3f %10.3f %10.3f %+10.3f %+10.3f" $name $corner \
                [lindex $values 0] [lindex $reference 0] [lindex $values 1] [lindex $reference 1] [lindex $values 2] [lindex $reference 2]]
            foreach figure {latency skew window} value $values other $reference {
                if {abs($value - $other) > $tolerance} {
                    lappend failures "base/$figure/$name/$corner [format %+.3f [expr {$value - $other}]] ns from the base"
                }
            }
        }
    }

    # sinks: those of the base and the new flops named in CLOCK_NEW_SINKS, no others
    set added {}
    set new_sinks [expr {[info exists ::env(CLOCK_NEW_SINKS)] ? $::env(CLOCK_NEW_SINKS) : ""}]
    foreach inst $new_sinks {
        set key [string map {\\ ""} $inst]
        set clock ""
        dict for {sink name} $sink_clock {
            if {[string map {\\ ""} $sink] eq $key} {
                set clock $name
                break
            }
        }
        if {$clock eq ""} {
            lappend failures "sinks/$inst listed as new, but no sink of any clock"
        } else {
            dict incr added $clock
        }
    }
    puts $report ""
    puts $report [format "%-9s %8s %8s %8s" clock sinks base new]
    dict for {name count} $sink_counts {
        set before [expr {[dict exists $base_sinks $name] ? [dict get $base_sinks $name] : 0}]
        set more [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
        puts $report [format "%-9s %8d %8d %8d" $name $count $before $more]
        if {$count != $before + $more} {
            lappend failures "sinks/$name $count sinks, [expr {$before + $more}] expected from the base's $before and $more new"
        }
    }
}

# Every flop must be a sink of a clock, unless its clock pin is driven by tie cells alone,
# which makes it a spare.
set spares {}
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
    if {[dict exists $sink_clock [$inst getName]]} continue
    set tied 0
    foreach pin_name {CLK CLK_N} {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL" || [llength [$net getBTerms]]} continue
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}}]
        set tied [expr {[llength $drivers] > 0}]
        foreach master $drivers {
            if {![string match *__conb_* [$master getName]]} {
                set tied 0
            }
        }
    }
    if {$tied} {
        lappend spares [$inst getName]
    } else {
        lappend unclocked [$inst getName]
    }
}
puts $report ""
puts $report "spare flops, clock pin tied: [llength $spares][expr {[llength $spares] ? " ([join $spares])" : ""}]"
foreach inst $unclocked {
    lappend failures "unclocked/$inst no sink of any clock and no tied clock pin"
}

# Every clock gate of clk hangs on the net of a hub of the tree, so that no gate sits behind a
# leaf or another gate.
proc clock_source {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}
set hub_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_hub* [$inst getName]]} {
        dict set hub_nets [[[$inst getFirstOutput] getNet] getName] 1
    }
}
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL" || [clock_source $net] ne "clk"} continue
    incr gate_count
    if {![dict exists $hub_nets [$net getName]]} {
        lappend failures "gates/[$inst getName] clock pin on [$net getName], not on a hub's net"
    }
}
puts $report ""
puts $report "clock gates of clk: $gate_count, on the nets of [dict size $hub_nets] hubs"

# every pin of the tree, where the constraints limit clock-path slew
puts $report ""
if {$slew_limit eq ""} {
    puts $report "clock-path slew: $sdc sets no limit, so only the sinks' slew is listed"
} else {
    set tree_pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            lappend tree_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    foreach corner $corner_names {
        set worst 0.0
        foreach pin $tree_pins {
            set worst [expr {max($worst, [worst_slew $pin $corner])}]
        }
        puts $report "clock-path slew $corner: [format %.3f $worst] ns on [llength $tree_pins] pins, limit $slew_limit ns"
        if {$worst > $slew_limit} {
            lappend failures "slew/tree/$corner [format %.3f $worst] ns"
        }
    }
}

puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "check_clocks: [llength $failures] over the limits" : "check_clocks: every clock within the limits"}]
close $report

if {[llength $failures]} {
    error "check_clocks: [llength $failures] over the limits in mode $mode ($report_name)"
}
