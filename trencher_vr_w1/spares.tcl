read_db $::env(A1_PLACED_DB)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set um [expr {double($dbu)}]

# f1's cluster kinds in their order along the row, the tie cell in the middle
set kinds {
    dff   sky130_fd_sc_hd__sdfrtp_1
    mux2  sky130_fd_sc_hd__mux2_1
    xor2  sky130_fd_sc_hd__xor2_1
    xnor2 sky130_fd_sc_hd__xnor2_1
    buf4  sky130_fd_sc_hd__buf_4
    nand4 sky130_fd_sc_hd__nand4_1
    nor4  sky130_fd_sc_hd__nor4_1
    tie   sky130_fd_sc_hd__conb_1
    aoi21 sky130_fd_sc_hd__a21oi_1
    oai21 sky130_fd_sc_hd__o21ai_1
    nand3 sky130_fd_sc_hd__nand3_1
    nor3  sky130_fd_sc_hd__nor3_1
    nand2 sky130_fd_sc_hd__nand2_1
    nor2  sky130_fd_sc_hd__nor2_1
    inv_a sky130_fd_sc_hd__inv_2
    inv_b sky130_fd_sc_hd__inv_2
}
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set limit [expr {$::env(SPARE_LIMIT) * $dbu}]

# register centres
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df|__dl[xr]} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $registers]} {
    error "spares: no register in the placed database"
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc near_register {point} {
    foreach register $::registers {
        if {[distance $point $register] <= $::reach} {
            return 1
        }
    }
    return 0
}

# f1's lattice: every point with an even index sum on a square grid of the pitch, whose Manhattan
# balls of radius pitch cover the plane, less the points with no register in reach
set core [$block getCoreArea]
set points {}
for {set m 0} {[$core xMin] + $m * $pitch <= [$core xMax] + $pitch} {incr m} {
    for {set n 0} {[$core yMin] + $n * $pitch <= [$core yMax] + $pitch} {incr n} {
        if {($m + $n) % 2} continue
        set point [list [expr {min([$core xMax], [$core xMin] + $m * $pitch)}] [expr {min([$core yMax], [$core yMin] + $n * $pitch)}]]
        if {[near_register $point]} {
            lappend points $point
        }
    }
}

# Macros with their halos, which no cluster may cover.
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc clear {x0 y0 x1 y1} {
    foreach macro $::macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} {
            return 0
        }
    }
    return 1
}

# Repeaters: a port buffer whose farthest load lies more than A1_REPEATER_SPAN from it gets a
# repeater, which then drives all its loads. It stands half way between the buffer and that load,
# or at the nearest fraction of the way that covers no macro. The legalisation below places it.
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
proc middle {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set span [expr {$::env(A1_REPEATER_SPAN) * $dbu}]
set repeaters {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set buffer [$iterm getInst]
        foreach output [$buffer getITerms] {
            if {![$output isOutputSignal] || [set driven [$output getNet]] eq "NULL"} continue
            lassign [middle $buffer] bx by
            set far 0
            foreach load [$driven getITerms] {
                if {[$load isOutputSignal]} continue
                lassign [middle [$load getInst]] lx ly
                if {abs($lx - $bx) + abs($ly - $by) > $far} {
                    set far [expr {abs($lx - $bx) + abs($ly - $by)}]
                    set end [list $lx $ly]
                }
            }
            if {$far <= $span} continue
            # Between the macro columns the straight line can cross a macro at every share, so the
            # two L-shaped routes of the same length are tried after it, at the same shares of their
            # length.
            set place {}
            lassign $end ex ey
            set routes [list straight [list $bx $ey] [list $ex $by]]
            foreach route $routes {
                foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75} {
                    if {$route eq "straight"} {
                        set x [expr {round($bx + $share * ($ex - $bx))}]
                        set y [expr {round($by + $share * ($ey - $by))}]
                    } else {
                        lassign $route cx cy
                        set first [expr {abs($cx - $bx) + abs($cy - $by)}]
                        set along [expr {$share * $far}]
                        if {$along <= $first} {
                            set part [expr {$first > 0 ? $along / $first : 0}]
                            set x [expr {round($bx + $part * ($cx - $bx))}]
                            set y [expr {round($by + $part * ($cy - $by))}]
                        } else {
                            set part [expr {($along - $first) / ($far - $first)}]
                            set x [expr {round($cx + $part * ($ex - $cx))}]
                            set y [expr {round($cy + $part * ($ey - $cy))}]
                        }
                    }
                    if {[clear $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
                        set place [list $x $y]
                        break
                    }
                }
                if {$place ne {}} break
            }
            if {$place eq {}} {
                error "spares: no place clear of macros for the repeater of [$bterm getName]"
            }
            set name [$driven getName]
            set repeater [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $name \
                -location [lmap value $place {expr {$value / $um}}] -buffer_name ${name}_repeater -net_name ${name}_repeated]
            lappend repeaters [list [$bterm getName] $name [get_full_name $repeater] [expr {$far / $um}] {*}[lmap value $place {expr {$value / $um}}]]
        }
    }
}

# A cluster stands in one row as a run of its cells, one free site on each side of the tie
# cell, at the row place nearest to its point that covers no macro. The placed logic stays where
# it is; the legalisation below makes room.
set cluster_width 0
set site_width 0
foreach {kind master} $kinds {
    incr cluster_width [[$db findMaster $master] getWidth]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set cluster_width [expr {$cluster_width + 2 * $site_width}]

proc row_place {point} {
    global rows cluster_width site_width
    lassign $point x y
    set best {}
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1 orient
        if {$rx1 - $rx0 < $cluster_width} continue
        # starts on the row's sites, from the point's x outwards
        set start [expr {$rx0 + int(round(($x - $cluster_width / 2 - $rx0) / double($site_width))) * $site_width}]
        set start [expr {max($rx0, min($start, $rx1 - $cluster_width))}]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32 48 -48 64 -64} {
            set x0 [expr {$start + $shift * $cluster_width / 4 / $site_width * $site_width}]
            if {$x0 < $rx0 || $x0 + $cluster_width > $rx1} continue
            if {![clear $x0 $ry0 [expr {$x0 + $cluster_width}] $ry1]} continue
            set cost [expr {abs($x0 + $cluster_width / 2 - $x) + abs($ry0 - $y)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x0 $ry0 $orient]
            }
            break
        }
    }
    return $best
}

proc build_cluster {point} {
    global block db kinds clusters site_width
    set found [row_place $point]
    if {$found eq {}} {
        error "spares: no row place for a cluster near [lmap value $point {expr {$value / $::um}}] um"
    }
    lassign $found cost x y orient
    set index [format %02d [llength $clusters]]
    set cells {}
    foreach {kind master} $kinds {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${index}_$kind]
        if {$kind eq "tie"} {
            incr x $site_width
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$kind eq "tie"} {
            incr x $site_width
        }
        lappend cells $inst
    }
    set low [odb::dbNet_create $block spare_${index}_low]
    [[$block findInst spare_${index}_tie] findITerm LO] connect $low
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        if {![string match *_dff [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    lappend clusters [list $index $point $cells]
}

proc centre {cells} {
    set x 0
    set y 0
    foreach inst $cells {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

proc farthest {} {
    set centres [lmap cluster $::clusters {centre [lindex $cluster 2]}]
    set worst {0 {}}
    foreach register $::registers {
        set best {}
        foreach middle $centres {
            set d [distance $register $middle]
            if {$best eq {} || $d < $best} {
                set best $d
            }
        }
        if {$best > [lindex $worst 0]} {
            set worst [list $best $register]
        }
    }
    return $worst
}

set clusters {}
foreach point $points {
    build_cluster $point
}
# more clusters at the registers still out of reach
while {1} {
    lassign [farthest] worst register
    if {$worst <= $limit} break
    build_cluster $register
    set after [distance $register [centre [lindex $clusters end 2]]]
    if {$after > $limit} {
        error "spares: the cluster for the register at [lmap value $register {expr {$value / $::um}}] um lies [expr {$after / $::um}] um from it"
    }
}
global_connect

# legal placement: the spares and the cells that they overlap move to the nearest free sites
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
lassign [farthest] worst

set area 0.0
set count 0
foreach cluster $clusters {
    foreach inst [lindex $cluster 2] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
        incr count
    }
}
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr placed
    }
}
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "clusters [llength $clusters]"
puts $report "cells $count"
puts $report [format "share_pct %.2f" [expr {100.0 * $count / $placed}]]
puts $report [format "area_um2 %.1f" $area]
puts $report [format "farthest_register_um %.1f" [expr {$worst / $um}]]
foreach repeater $repeaters {
    puts $report [format "repeater %s net %s cell %s span_um %.1f at %.1f %.1f" {*}$repeater]
}
foreach cluster $clusters {
    lassign $cluster index point cells
    lassign [centre $cells] x y
    puts $report [format "cluster %s %.1f %.1f" $index [expr {$x / $um}] [expr {$y / $um}]]
}
close $report

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
