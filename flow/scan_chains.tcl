set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_pins {inst io} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $io} {
            lappend pins $iterm
        }
    }
    return $pins
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
        set master [[$driver getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [[lindex [signal_pins $driver INPUT] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc clock_pin {inst} {
    foreach name {CLK CLK_N} {
        if {[set pin [$inst findITerm $name]] ne "NULL"} {
            return $pin
        }
    }
    error "scan chains: [$inst getName] has no clock pin"
}

# scan flops by clock domain
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    set root [clock_root [[clock_pin $inst] getNet]]
    if {![dict exists $domains $root]} {
        error "scan chains: [$inst getName] is clocked from '$root', neither clk nor ring_clk"
    }
    dict lappend domains $root $inst
}

# A flop whose output feeds only the data pin of the next flop (a synchroniser's first stage)
# is kept just ahead of it, so that no chain ends there and no stage gains a second load.
proc next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} {
        return ""
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![regexp {^sky130_fd_sc_hd__se?df} [[[$load getInst] getMaster] getName]]} {
        return ""
    }
    return [$load getInst]
}

proc units_of {flops} {
    set members {}
    foreach inst $flops {
        dict set members $inst 1
    }
    set follows {}
    set followed {}
    foreach inst $flops {
        set next [next_stage $inst]
        if {$next ne "" && [dict exists $members $next]} {
            dict set follows $inst $next
            dict set followed $next 1
        }
    }
    set units {}
    foreach inst $flops {
        if {[dict exists $followed $inst]} continue
        set unit [list $inst]
        while {[dict exists $follows [lindex $unit end]] && [llength $unit] <= [llength $flops]} {
            lappend unit [dict get $follows [lindex $unit end]]
        }
        lappend units $unit
    }
    return $units
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# units to chains: strips by x whose flop counts differ by one at most, then a serpentine in bands of y
proc chains_of {units count band} {
    set keyed {}
    foreach unit $units {
        lappend keyed [list {*}[location [lindex $unit 0]] $unit]
    }
    set queue [lsort -integer -index 0 $keyed]
    set total 0
    foreach item $queue {
        incr total [llength [lindex $item 2]]
    }
    # a unit of several flops that would overshoot waits for the next strip, and single flops fill the gap
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set target [expr {$total / $count + ($index < $total % $count)}]
        set strip {}
        set filled 0
        while {$filled < $target && [llength $queue]} {
            set pick 0
            for {set look 0} {$look < [llength $queue] && $look < 64} {incr look} {
                if {$filled + [llength [lindex $queue $look 2]] <= $target} {
                    set pick $look
                    break
                }
            }
            set item [lindex $queue $pick]
            set queue [lreplace $queue $pick $pick]
            lappend strip $item
            incr filled [llength [lindex $item 2]]
        }
        lappend chains $strip
    }
    if {[llength $queue]} {
        lset chains end [concat [lindex $chains end] $queue]
    }
    set ordered {}
    foreach strip $chains {
        set rows {}
        foreach item $strip {
            dict lappend rows [expr {[lindex $item 1] / $band}] $item
        }
        set flops {}
        set reverse 0
        foreach key [lsort -integer [dict keys $rows]] {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {$reverse} {
                set row [lreverse $row]
            }
            set reverse [expr {!$reverse}]
            foreach item $row {
                lappend flops {*}[lindex $item 2]
            }
        }
        # falling-edge flops shift first
        set falling {}
        set rising {}
        foreach inst $flops {
            if {[[clock_pin $inst] getMTerm] ne "NULL" && [[[clock_pin $inst] getMTerm] getName] eq "CLK_N"} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        lappend ordered [concat $falling $rising]
    }
    return $ordered
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return [$pin getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan chains: no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$bterm getNet]
}

proc drop_idle_tie {inst} {
    if {![string match *conb* [[$inst getMaster] getName]]} {
        return
    }
    foreach iterm [signal_pins $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return
        }
    }
    odb::dbInst_destroy $inst
}

# The scan output is tied low in the RTL: its driver now takes the chain's last flop,
# and a tie cell left with no load goes.
proc drive_scan_out {name net last} {
    set port [port_net $name]
    foreach iterm [$port getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs [signal_pins $driver INPUT]
        if {[llength $inputs] == 1} {
            set tie [[[lindex $inputs 0] getNet] getITerms]
            [lindex $inputs 0] disconnect
            [lindex $inputs 0] connect $net
            foreach pin $tie {
                if {[$pin isOutputSignal]} {
                    drop_idle_tie [$pin getInst]
                }
            }
        } else {
            $iterm disconnect
            drop_idle_tie $driver
            set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "${name}_scan_buffer"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $port
            $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
            $buffer setPlacementStatus PLACED
        }
        return
    }
    error "scan chains: nothing drives $name"
}

# A chain ends on a flop with a reset, so that scan_out is known after reset in
# functional mode. A synchroniser stage is never moved away from its neighbour.
proc end_on_reset {chain} {
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set inst [lindex $chain $position]
        if {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"} continue
        if {[next_stage $inst] ne ""} continue
        if {$position > 0 && [next_stage [lindex $chain [expr {$position - 1}]]] eq $inst} continue
        return [concat [lreplace $chain $position $position] [list $inst]]
    }
    error "scan chains: no flop with a reset to end a chain on"
}

set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set chains [chains_of [units_of [dict get $domains clk]] 7 $band]
lappend chains {*}[chains_of [units_of [dict get $domains ring_clk]] 1 $band]

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    if {![llength $chain]} {
        error "scan chains: chain $index is empty"
    }
    set chain [end_on_reset $chain]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $previous
        set previous [output_net $inst]
        puts $listing "$index [$inst getName]"
    }
    drive_scan_out "scan_out\[$index\]" $previous [lindex $chain end]
    puts $report "chain $index [expr {$index < 7 ? "clk" : "ring_clk"}] [llength $chain]"
    incr index
}
close $listing
close $report
