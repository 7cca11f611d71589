source [file join [file dirname [info script]] .. .. flow corners.tcl]

read_db $::env(RESULTS_DIR)/spares.odb
source [file join [file dirname [info script]] .. edit.tcl]
source [file join [file dirname [info script]] .. .. flow scan_cells.tcl]
source $::env(F1_PATCH_DATA)
set db [ord::get_db]

set insts {}
foreach inst [$block getInsts] {
    dict set insts [$inst getName] 1
}
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}

proc db_name {name} {
    return f1_[regsub -all {[^A-Za-z0-9_]} $name _]
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "patch: net $name is already in the database"
    }
    odb::dbNet_create $::block $name
}

proc is_register {inst} {
    regexp {__s?e?df|__dl[xr]} [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# new registers, with the names of the RTL and the scan twin of the synthesized master
set synth_net {}
set added {}
set new_registers {}
foreach item $patch_registers {
    lassign $item name master state pins
    if {$state ne "new"} continue
    if {[$block findInst $name] ne "NULL"} {
        error "patch: register $name is already in the database"
    }
    set twin [scan_master $master]
    if {$twin eq ""} {
        error "patch: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [regsub -all {([\[\]])} $name {\\\1}]]
    foreach pair $pins {
        lassign $pair pin net
        if {$pin eq "Q"} {
            set q [new_net $net]
            [$inst findITerm Q] connect $q
            dict set synth_net $net $q
        }
    }
    lappend added $inst
    lappend new_registers $inst
}

# leaves of the copied logic: existing registers' outputs, new registers' outputs and ports
# An input port is joined behind its port buffer.
foreach item $patch_leaves {
    lassign $item net kind cell pin
    if {[dict exists $synth_net $net]} continue
    if {$kind eq "port"} {
        set bterm [$block findBTerm $cell]
        if {$bterm eq "NULL"} {
            error "patch: no port $cell"
        }
        set found [$bterm getNet]
        set loads [$found getITerms]
        if {[llength $loads] == 1 && [regexp {__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set found [[[[lindex $loads 0] getInst] findITerm X] getNet]
        }
    } else {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "patch: leaf $cell is not in the database"
        }
        set found [[$inst findITerm $pin] getNet]
        if {$found eq "NULL"} {
            error "patch: $cell/$pin has no net"
        }
    }
    dict set synth_net $net $found
}

# copied logic
foreach item $patch_cells {
    lassign $item name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    foreach pair $pins {
        lassign $pair pin net
        if {![dict exists $synth_net $net]} {
            dict set synth_net $net [new_net [db_name $net]]
        }
        [$inst findITerm $pin] connect [dict get $synth_net $net]
    }
    lappend added $inst
}

# data pins of the new and changed registers
# A changed register's old data net goes to the sweep.
set old_nets {}
foreach item $patch_registers {
    lassign $item name master state pins
    set inst [$block findInst $name]
    foreach pair $pins {
        lassign $pair pin net
        if {$pin ni {D DE}} continue
        if {![dict exists $synth_net $net]} {
            error "patch: $name/$pin has no copied driver"
        }
        set iterm [$inst findITerm $pin]
        if {$state eq "changed"} {
            lappend old_nets [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect [dict get $synth_net $net]
    }
    if {$state eq "changed"} {
        unroute $inst
    }
}

# Each new cell starts at the mean place of the placed cells on its nets, taken over again
# until every cell has one.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set location {}
proc spread {fixed} {
    global added location
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach inst $added {
            if {$inst in $fixed} continue
            set x 0
            set y 0
            set count 0
            foreach other [neighbours $inst] {
                if {[dict exists $location $other]} {
                    lassign [dict get $location $other] ox oy
                } elseif {[$other isPlaced]} {
                    lassign [centre $other] ox oy
                } else {
                    continue
                }
                incr x $ox
                incr y $oy
                incr count
            }
            if {$count} {
                dict set location $inst [list [expr {$x / $count}] [expr {$y / $count}]]
            }
        }
    }
}

# A new register then moves to the nearest register that shares its clock net in the
# synthesized netlist, whose leaf buffer it joins, and the logic settles around it again.
spread {}
set fixed {}
foreach item $patch_siblings {
    lassign $item name pin siblings
    if {$pin ne "CLK"} continue
    set inst [$block findInst [regsub -all {([\[\]])} $name {\\\1}]]
    if {![dict exists $location $inst]} {
        error "patch: no placed neighbour for $name"
    }
    set here [dict get $location $inst]
    set best {}
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        if {$other eq "NULL"} continue
        set d [distance $here [centre $other]]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d [centre $other]]
        }
    }
    dict set location $inst [lindex $best 1]
    lappend fixed $inst
}
spread $fixed
load_rows
set removed {}
foreach inst $added {
    if {![dict exists $location $inst]} {
        error "patch: no placed neighbour for [$inst getName]"
    }
    lassign [dict get $location $inst] x y
    place_beside $inst $x $y
}

# clock and reset of a new register: the net of the nearest existing register on the same
# synthesized net, so that it joins that register's leaf buffer and reset buffer
set joins {}
foreach item $patch_siblings {
    lassign $item name pin siblings
    set inst [$block findInst [regsub -all {([\[\]])} $name {\\\1}]]
    set here [centre $inst]
    set best {}
    foreach sibling $siblings {
        set other [$block findInst $sibling]
        if {$other eq "NULL"} continue
        set d [distance $here [centre $other]]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $other]
        }
    }
    if {$best eq {}} {
        error "patch: no register of the start shares $name/$pin"
    }
    set net [[[lindex $best 1] findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend joins [list $name $pin [$net getName] [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# root port of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return ""
        }
        set next {}
        foreach name {A CLK A0 A1} {
            set iterm [$driver findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq {}} {
            return ""
        }
        set net $next
    }
    return ""
}

# scan chains of the start, by clock root
set chains {}
set listing [open $::env(F1_CHAINS) r]
while {[gets $listing line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain [string map {\\ {}} $name]
}
close $listing
set chain_root {}
dict for {chain members} $chains {
    set first [$block findInst [lindex $members 0]]
    if {$first eq "NULL"} {
        error "patch: chain $chain starts on [lindex $members 0], which is not in the database"
    }
    dict set chain_root $chain [clock_root [[$first findITerm CLK] getNet]]
}

# Each new register goes into the shortest chain of its clock, between the two members where
# it adds the least wire, never at either end, so that each chain still ends as it did.
set stitches {}
foreach inst $new_registers {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set shortest {}
    dict for {chain members} $chains {
        if {[dict get $chain_root $chain] ne $root} continue
        if {$shortest eq {} || [llength $members] < $shortest} {
            set shortest [llength $members]
        }
    }
    if {$shortest eq {}} {
        error "patch: no chain is clocked from $root"
    }
    set here [centre $inst]
    set best {}
    dict for {chain members} $chains {
        if {[dict get $chain_root $chain] ne $root || [llength $members] != $shortest} continue
        for {set i 0} {$i < [llength $members] - 1} {incr i} {
            set before [centre [$block findInst [lindex $members $i]]]
            set after [centre [$block findInst [lindex $members [expr {$i + 1}]]]]
            set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $chain $i]
            }
        }
    }
    lassign $best cost chain i
    set members [dict get $chains $chain]
    set next [$block findInst [lindex $members [expr {$i + 1}]]]
    set scan_in [$next findITerm SCD]
    set feed [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $feed
    $scan_in connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
    unroute $next
    dict set chains $chain [linsert $members [expr {$i + 1}] [string map {\\ {}} [$inst getName]]]
    lappend stitches [list [$inst getName] $chain [lindex $members $i] [lindex $members [expr {$i + 1}]] [expr {$cost / double($dbu)}]]
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain members} $chains {
    foreach name $members {
        puts $listing "$chain [regsub -all {([\[\]])} $name {\\\1}]"
    }
}
close $listing

# sweep of the gates that only the changed registers' old data nets used
set swept {}
set work $old_nets
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[$net getBTerms] ne {}} continue
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver eq {}} {
        odb::dbNet_destroy $net
        continue
    }
    if {[is_register $driver] || [$driver isBlock] || [$driver isDoNotTouch] || [string match spare_* [$driver getName]]} continue
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set live 1
        }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {$input ni $work} {
            lappend work $input
        }
    }
}

# timing of the new logic, with every start cell and net untouchable
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
# The nets of the copied logic, the start's nets that it loads among them, are open to
# buffering, so that a start cell that now drives more keeps its slew and load. The clock,
# reset and scan nets that new registers join stay as they are.
set open_nets {}
foreach inst $added {
    if {![is_register $inst]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[is_register $inst] && [[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCD SCE}} continue
        dict set open_nets [$net getName] 1
    }
}
foreach name [dict keys $open_nets] {
    unset_dont_touch [get_nets $name]
}
estimate_parasitics -placement
set statuses [lock $added]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unlock $statuses
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_dff [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# repair's cells into the nearest room, named f1_ like the rest
foreach inst [$block getInsts] {
    if {[dict exists $insts [$inst getName]] || $inst in $added} continue
    lassign [centre $inst] x y
    place_beside $inst $x $y
    $inst rename [db_name [$inst getName]]
    lappend added $inst
}
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && ![string match f1_* [$net getName]] && ![string match u_* [$net getName]]} {
        $net rename [db_name [$net getName]]
    }
}
foreach inst $added {
    unroute $inst
}
legalize $added
global_connect

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/f1_patch.txt w]
puts $report "cells_added [llength $added]"
puts $report "registers_added [llength $new_registers]"
puts $report "cells_swept [llength $swept]"
puts $report "fill_removed [llength $removed]"
foreach corner [sta::scenes] {
    set name [$corner name]
    puts $report "$name worst_setup_ns [format %.3f [worst_slack -max -scene $name]] worst_hold_ns [format %.3f [worst_slack -min -scene $name]]"
}
foreach join $joins {
    puts $report "joined [join $join { }]"
}
foreach stitch $stitches {
    puts $report "stitched [join $stitch { }]"
}
foreach name $swept {
    puts $report "swept $name"
}
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
close $report

write_db $::env(RESULTS_DIR)/repair.odb
write_def $::env(RESULTS_DIR)/repair.def
