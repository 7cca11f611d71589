set layout $::env(SPARE_LAYOUT)
if {![file isfile $layout]} {
    error "check_spares: no layout $layout"
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
    set database 1
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $layout
    set database 0
}

# plan of the spare clusters
set kinds {
    inv_a inv_2 inv_b inv_2 nand2 nand2_1 nand3 nand3_1 nand4 nand4_1 nor2 nor2_1 nor3 nor3_1 nor4 nor4_1
    aoi21 a21oi_1 oai21 o21ai_1 xor2 xor2_1 xnor2 xnor2_1 mux2 mux2_1 buf4 buf_4 dff sdfrtp_1 tie conb_1
}
set reach 250.0
set least_share 0.5
set most_share 3.0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report_name [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/check_spares.txt"}]
set report [open $report_name w]
set results {}
set failures 0

proc result {item ok detail} {
    lappend ::results "[expr {$ok ? "PASS" : "FAIL"}] $item $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc some {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 3] {, }]" : ""}
}

proc note {text} {
    lappend ::results "NOTE $text"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc cluster_centre {members} {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
}

proc loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set count [llength [$net getBTerms]]
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            incr count
        }
    }
    return $count
}

# cells by cluster, registers and the rest
set clusters {}
set strangers {}
set registers {}
set ring_registers {}
set placed 0
set skipped [concat $::env(FILL_CELLS) $::env(DECAP_CELLS) $::env(TAP_CELL_NAME)]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $skipped} continue
    incr placed
    set name [$inst getName]
    if {[regexp {^spare_(\d\d)_(\w+)$} $name -> index kind]} {
        dict lappend clusters $index $inst
        continue
    }
    if {[string match spare_* $name]} {
        lappend strangers $name
        continue
    }
    if {[regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlrt)} $master]} {
        lappend registers $inst
        if {[string match u_ring_node.* $name]} {
            lappend ring_registers [centre $inst]
        }
    }
}
result names [expr {![llength $strangers]}] "[llength $strangers] cells named spare_* outside the spare_<k>_<kind> pattern[some $strangers]"
set gaps {}
for {set number 0} {$number < [dict size $clusters]} {incr number} {
    if {![dict exists $clusters [format %02d $number]]} {
        lappend gaps [format %02d $number]
    }
}
result clusters/found [expr {[dict size $clusters] > 0 && ![llength $gaps]}] \
    "[dict size $clusters] clusters[expr {[llength $gaps] ? ", numbers missing from 00 up: [join $gaps]" : ""}]"

# spares that a metal-only patch uses, from the spare lines of its report
set listed {}
set used_given [expr {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""}]
set repeated {}
set malformed {}
if {$used_given} {
    set patch_report $::env(SPARE_USED)
    if {![file isfile $patch_report] || ![file readable $patch_report]} {
        error "check_spares: cannot read the patch report $patch_report"
    }
    set stream [open $patch_report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^spare\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name kind role distance]} {
            if {[dict exists $listed $name]} {
                lappend repeated $name
            }
            dict set listed $name [list $kind $role $distance]
        } elseif {[regexp {^spare\M} $line]} {
            lappend malformed [string trim $line]
        }
    }
    close $stream
    set faults {}
    if {![dict size $listed]} {
        lappend faults "none, where the patch needs at least one"
    }
    if {[llength $repeated]} {
        lappend faults "listed twice[some $repeated]"
    }
    if {[llength $malformed]} {
        lappend faults "[llength $malformed] lines not of the form spare <instance> <kind> <role> <distance_um>[some $malformed]"
    }
    result used/listed [expr {![llength $faults]}] \
        "[dict size $listed] spares in [file tail $patch_report][expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
}

# completeness, tie nets and dont_touch
set cells 0
set area 0.0
set spares {}
set in_use {}
set dont_touch {}
set touchable {}
set gates 0
set flops 0
set tie_nets {}
set taken {}
set unlisted {}
foreach index [lsort [dict keys $clusters]] {
    set found {}
    set wrong {}
    foreach inst [dict get $clusters $index] {
        regexp {^spare_\d\d_(\w+)$} [$inst getName] -> kind
        set master [[$inst getMaster] getName]
        incr cells
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        lappend spares $inst
        if {![dict exists $kinds $kind]} {
            lappend wrong "[$inst getName] is of no planned kind"
            continue
        }
        if {$kind in $found} {
            lappend wrong "[$inst getName] repeats its kind"
            continue
        }
        lappend found $kind
        if {$master ne "sky130_fd_sc_hd__[dict get $kinds $kind]"} {
            lappend wrong "[$inst getName] is $master"
        }
    }
    set missing {}
    foreach kind [dict keys $kinds] {
        if {$kind ni $found} {
            lappend missing $kind
        }
    }
    result cluster/$index [expr {![llength $missing] && ![llength $wrong]}] \
        "[llength $found] of [dict size $kinds] kinds[some [concat [lmap kind $missing {string cat "no " $kind}] $wrong]]"

    # Spares that the patch report lists have items of their own below. Any other spare whose
    # output drives a load is in use by a fix, and is checked as any other cell.
    set net_name spare_${index}_low
    set net [$block findNet $net_name]
    set tie [$block findInst spare_${index}_tie]
    set drivers {}
    if {$net ne "NULL"} {
        dict set tie_nets $index $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend drivers "port [$bterm getName]"
        }
    }
    set loose {}
    foreach inst [dict get $clusters $index] {
        if {[dict exists $listed [$inst getName]]} {
            dict lappend taken $index $inst
            continue
        }
        if {$inst eq $tie} continue
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [loads $iterm]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {$used} {
            lappend in_use [$inst getName]
            if {$used_given} {
                lappend unlisted [$inst getName]
            }
            continue
        }
        foreach iterm $inputs {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                set on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on $on"
            }
        }
        if {[string match *_dff [$inst getName]]} {
            incr flops
            if {[$inst isDoNotTouch]} {
                lappend touchable [$inst getName]
            }
        } else {
            incr gates
            if {![$inst isDoNotTouch]} {
                lappend dont_touch [$inst getName]
            }
        }
    }
    set driven [expr {$drivers eq [list spare_${index}_tie/LO]}]
    result tie/$index [expr {$net ne "NULL" && $driven && ![llength $loose]}] \
        "$net_name driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}], [llength $loose] inputs elsewhere[some $loose]"
}
if {[llength $in_use]} {
    note "in use by a fix: [join $in_use]"
}

# used spares: every input off the tie nets, the output on logic
if {$used_given} {
    result used/unlisted [expr {![llength $unlisted]}] \
        "[llength $unlisted] spares drive logic without a spare line in the report[some $unlisted]"
    dict for {name line} $listed {
        lassign $line kind role distance
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_\d\d_(\w+)$} $name -> own_kind]} {
            result used/$name 0 "$kind as $role, no spare cell of that name"
            continue
        }
        set faults {}
        set pins {}
        set loaded 0
        # The report may give the family alone (inv for inv_a and inv_b).
        if {$kind ne $own_kind && $kind ne [regsub {_[ab]$} $own_kind ""]} {
            lappend faults "listed as $kind but named $own_kind"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend faults "$pin on no net"
                } elseif {[regexp {^spare_\d\d_low$} [$net getName]]} {
                    lappend faults "$pin on tie net [$net getName]"
                } else {
                    lappend pins "$pin on [$net getName]"
                }
            } elseif {[$iterm isOutputSignal]} {
                set count [loads $iterm]
                lappend pins "$pin to $count [expr {$count == 1 ? "load" : "loads"}]"
                incr loaded $count
            }
        }
        if {!$loaded} {
            lappend faults "output drives no load"
        }
        result used/$name [expr {![llength $faults]}] \
            "$kind as $role, [join [expr {[llength $faults] ? $faults : $pins}] {, }]"
    }
}

# dont_touch is held in the database only
if {$database} {
    result dont_touch/gates [expr {$gates > 0 && ![llength $dont_touch]}] \
        "[expr {$gates - [llength $dont_touch]}] of $gates unused spare gates dont_touch[some $dont_touch]"
    result dont_touch/dff [expr {![llength $touchable]}] \
        "[expr {$flops - [llength $touchable]}] of $flops unused spare flops free to change[some $touchable]"
} else {
    note "dont_touch: a DEF does not hold it, so only a database is checked for it"
}

# share of the placed cells
set share [expr {$placed ? 100.0 * $cells / $placed : 0.0}]
result share [expr {$share >= $least_share && $share <= $most_share}] \
    "[format %.2f $share]% ($cells of $placed placed cells, filler, decap and tap left out), limits $least_share to $most_share%"

# farthest register from the nearest unused spare cell, flop and cluster
proc farthest {cells} {
    set places {}
    foreach inst $cells {
        lappend places [centre $inst] [$inst getName]
    }
    set farthest -1.0
    set farthest_name "-"
    set nearest_name "-"
    foreach inst $::registers {
        lassign [centre $inst] x y
        set best 1e12
        set best_name "-"
        foreach {place spare} $places {
            lassign $place sx sy
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$distance < $best} {
                set best $distance
                set best_name $spare
            }
        }
        if {$best > $farthest} {
            set farthest $best
            set farthest_name [$inst getName]
            set nearest_name $best_name
        }
    }
    list $farthest $farthest_name $nearest_name
}

set free [lmap inst $spares {expr {[dict exists $listed [$inst getName]] ? [continue] : $inst}}]
lassign [farthest $free] farthest farthest_name nearest_name
result distance [expr {[llength $registers] > 0 && [llength $free] > 0 && $farthest <= $reach}] \
    "farthest of [llength $registers] registers $farthest_name at [format %.1f $farthest] um from $nearest_name, limit $reach um"

if {$used_given} {
    set free_flops [lmap inst $free {expr {[string match *_dff [$inst getName]] ? $inst : [continue]}}]
    set untouched {}
    set free_clusters {}
    foreach index [lsort [dict keys $clusters]] {
        if {![dict exists $taken $index]} {
            lappend untouched $index
            lappend free_clusters {*}[dict get $clusters $index]
        }
    }
    lassign [farthest $free_flops] flop_distance flop_register flop_nearest
    # The reach limit is set for a spare cell of any kind. These two distances are figures for
    # the next change, and only their absence fails.
    result distance/dff [expr {[llength $registers] > 0 && [llength $free_flops] > 0}] \
        "farthest of [llength $registers] registers $flop_register at [format %.1f $flop_distance] um from\
        $flop_nearest, nearest of [llength $free_flops] unused spare flops"
    lassign [farthest $free_clusters] cluster_distance cluster_register cluster_nearest
    result distance/cluster [expr {[llength $registers] > 0 && [llength $untouched] > 0}] \
        "farthest of [llength $registers] registers $cluster_register at [format %.1f $cluster_distance] um from\
        $cluster_nearest, in [llength $untouched] clusters with no spare used"
}

# clusters in the north strip, within reach of the north edge of the ring_node registers' box
set ring_box {}
set strip {}
if {[llength $ring_registers]} {
    set xs [lmap place $ring_registers {lindex $place 0}]
    set ys [lmap place $ring_registers {lindex $place 1}]
    set ring_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lassign $ring_box x0 y0 x1 y1
    foreach index [lsort [dict keys $clusters]] {
        lassign [cluster_centre [dict get $clusters $index]] cx cy
        set across [expr {$cx < $x0 ? $x0 - $cx : ($cx > $x1 ? $cx - $x1 : 0.0)}]
        if {$across + abs($cy - $y1) <= $reach} {
            lappend strip $index
        }
    }
}
result ring_node [expr {[llength $strip] > 0}] \
    "[llength $strip] clusters within $reach um of the north edge of the ring_node registers' box\
    [expr {$ring_box eq "" ? "(no ring_node register)" : [format {%.0f %.0f %.0f %.0f} {*}$ring_box]}][expr {[llength $strip] ? ": [join $strip {, }]" : ""}]"

# tie nets: met1 with pin access, or higher
set routed_layout 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed_layout 1
        break
    }
}
set low_only 0
set climbing {}
set unrouted {}
set tie_layers {}
set shape [odb::dbShape]
dict for {index net} $tie_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set layers {}
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    dict set tie_layers $index [lsort -unique $layers]
    set above [lsort -unique [lmap layer $layers {expr {$layer in {li1 mcon met1} ? [continue] : $layer}}]]
    if {[llength $above]} {
        lappend climbing "[$net getName] ($above)"
    } else {
        incr low_only
    }
}
set routing "[dict size $tie_nets] tie nets, $low_only on met1 and pin access alone, [llength $climbing] higher,\
    [llength $unrouted] unrouted[some [concat $unrouted $climbing]]"
if {$routed_layout} {
    result tie/routes [expr {[dict size $tie_nets] > 0 && ![llength $unrouted]}] $routing
} else {
    note "tie/routes not checked on a layout without routes: $routing"
}

# summary, then the items
puts $report "spare cells in [file tail $layout]"
puts $report "clusters [dict size $clusters], cells $cells, area [format %.1f $area] um2, [format %.2f $share]% of $placed placed cells"
puts $report "farthest register $farthest_name, [format %.1f $farthest] um from $nearest_name (centres, Manhattan)"
if {$used_given} {
    puts $report "spares used [dict size $listed], as listed in [file tail $patch_report], clusters with none used [llength $untouched]"
    puts $report "farthest register from an unused spare flop $flop_register, [format %.1f $flop_distance] um from $flop_nearest"
    puts $report "farthest register from an unused cluster $cluster_register, [format %.1f $cluster_distance] um from $cluster_nearest"
}
puts $report ""
puts $report [format "%-8s %9s %9s %6s  %s" cluster x_um y_um cells "tie net layers"]
foreach index [lsort [dict keys $clusters]] {
    set members [dict get $clusters $index]
    set layers [expr {[dict exists $tie_layers $index] ? [dict get $tie_layers $index] : "-"}]
    puts $report [format "%-8s %9.1f %9.1f %6d  %s" $index {*}[cluster_centre $members] [llength $members] $layers]
}
if {$used_given} {
    puts $report ""
    puts $report [format "%-8s %6s  %s" cluster left "spares used"]
    foreach index [lsort [dict keys $clusters]] {
        set members [dict get $clusters $index]
        set spent [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
        set names [lmap inst $spent {
            regexp {^spare_\d\d_(\w+)$} [$inst getName] -> kind
            string cat [$inst getName] " (" $kind ")"
        }]
        puts $report [format "%-8s %6d  %s" $index [expr {[llength $members] - [llength $spent]}] [expr {[llength $names] ? [join $names {, }] : "-"}]]
    }
}
puts $report ""
foreach line $results {
    puts $report $line
}
puts $report [expr {$failures ? "check_spares: $failures failures" : "check_spares: every item passes"}]
close $report
puts "check_spares: $failures failures, see $report_name"
if {$failures} {
    exit 1
}
