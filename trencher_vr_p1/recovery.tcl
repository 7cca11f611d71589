# power recovery
# Only cells that the repair inserted (rebuffer, split and clone cells) or sized up from the
# synthesized netlist may be sized down. Every other cell is held for the call: the clock tree,
# the scan_en and test_mode trees, every cell on a port's net, spares, repeaters and hold buffers
# among them.

proc plain_name {name} {
    string map {\\ ""} $name
}

proc synthesized_masters {netlist} {
    set masters {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+(sky130_fd_sc_hd__\w+)\s+(\S+)\s+\($} $line -> master name]} {
            dict set masters [plain_name $name] $master
        }
    }
    close $file
    if {![dict size $masters]} {
        error "recovery: no cells read from $netlist"
    }
    return $masters
}

# buffers on the nets of the scan_en and test_mode ports and behind them
proc test_trees {} {
    set block [ord::get_db_block]
    set trees {}
    foreach port {scan_en test_mode} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "recovery: no port $port"
        }
        set frontier [list [$bterm getNet]]
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [string match *buf* [[$load getMaster] getName]]
                    && ![dict exists $trees [$load getName]]} {
                    dict set trees [$load getName] 1
                    lappend frontier [[$load getFirstOutput] getNet]
                }
            }
        }
    }
    if {[dict size $trees] < 2} {
        error "recovery: no buffers behind scan_en and test_mode"
    }
    return $trees
}

# cells on a net of a port, whatever made them: they buffer the port
proc port_cells {} {
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[set net [$bterm getNet]] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            dict set cells [[$iterm getInst] getName] 1
        }
    }
    return $cells
}

proc recover_power {netlist margin report_name} {
    set synthesized [synthesized_masters $netlist]
    set trees [dict merge [test_trees] [port_cells]]
    set held {}
    set inserted 0
    set sized_up 0
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set before $name $master
        if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
        set free 0
        if {[regexp {^(rebuffer|split|clone)} $name] && ![dict exists $trees $name]} {
            set free 1
            incr inserted
        } elseif {[dict exists $synthesized [plain_name $name]] && ![dict exists $trees $name]} {
            set old [dict get $synthesized [plain_name $name]]
            if {[regexp {^(.*)_(\d+)$} $master -> family drive] && [regexp {^(.*)_(\d+)$} $old -> old_family old_drive]
                && $family eq $old_family && $drive > $old_drive} {
                set free 1
                incr sized_up
            }
        }
        if {!$free} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    # Recovery keeps the slow corner's worst slack as it stands, and gives away none under margin.
    set slack_before [worst_slack -max]
    set keep [expr {min($margin, $slack_before)}]
    repair_timing -recover_power 100 -setup_margin $keep
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
            incr changed
        }
    }
    set report [open $report_name w]
    puts $report "recovery inserted $inserted sized_up $sized_up held [llength $held] resized $changed"
    puts $report "recovery setup_ns before [format %.3f $slack_before] after [format %.3f [worst_slack -max]] kept [format %.3f $keep] margin $margin"
    close $report
}

# The cells on the ports' nets are kept through the repair too, which would otherwise take out a
# port's buffer to gain setup slack.
proc keep_port_cells {} {
    set block [ord::get_db_block]
    foreach name [dict keys [port_cells]] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getType] eq "CORE"} {
            $inst setDoNotTouch 1
        }
    }
}
