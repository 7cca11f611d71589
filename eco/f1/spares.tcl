read_db $::env(F1_START_DB)
source [file join [file dirname [info script]] .. edit.tcl]
set_thread_count $::env(NUM_CORES)
set um [expr {double($dbu)}]

# cluster contents in their order along the row, the tie cell in the middle so that the tie
# net is short both ways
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

# register centres
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df|__dl[xr]} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $registers]} {
    error "spares: no register in the start database"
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

# Points of a lattice whose Manhattan balls of radius pitch cover the plane: every point with
# even index sum on a square grid of the pitch. Points with no register in reach are dropped.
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

# extra clusters in the north strip beside the ring node, where the voxel banks leave little room
set north {}
foreach inst [$block getInsts] {
    if {![string match u_ring_node.* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMax] - $::env(SPARE_NORTH_STRIP) * $dbu} continue
    lappend north [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {![llength $north]} {
    error "spares: no ring node cell in the north strip"
}
set north [lsort -integer $north]
set strip_y [expr {[$core yMax] - $::env(SPARE_NORTH_STRIP) * $dbu / 2}]
foreach share {0.25 0.75} {
    lappend points [list [lindex $north [expr {int($share * [llength $north])}]] $strip_y]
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

# A cluster stands in one row, its cells in order with one free site on each side of the tie
# cell, so that every tie is a short wire along the row. The cells fill the stretches of
# filler and decap between the row's taps and other cells, from the start nearest to the
# point whose cells span at most SPARE_SPAN, within SPARE_SEARCH up or down and twice that
# along the row.
proc free_stretches {row_y} {
    global rows occupants
    set taken {}
    if {[dict exists $occupants $row_y]} {
        foreach item [dict get $occupants $row_y] {
            if {![lindex $item 3]} {
                lappend taken [lrange $item 0 1]
            }
        }
    }
    set taken [lsort -integer -index 0 $taken]
    set free {}
    foreach segment [dict get $rows $row_y] {
        lassign $segment x0 x1 orient site
        set start $x0
        foreach stretch [concat $taken [list [list $x1 $x1]]] {
            lassign $stretch low high
            if {$high <= $start} continue
            set end [expr {min($low, $x1)}]
            if {$end > $start} {
                lappend free [list $start $end $x0 $site $orient]
            }
            set start [expr {max($start, $high)}]
            if {$start >= $x1} break
        }
    }
    return $free
}

# places of the cells packed from the free stretch at index first, or {} if they do not fit
proc pack {free first widths tie_index} {
    set places {}
    set index $first
    set cursor [lindex $free $first 0]
    set cell 0
    foreach width $widths {
        set pad [expr {$cell == $tie_index ? [lindex $free $first 3] : 0}]
        while {$index < [llength $free]} {
            lassign [lindex $free $index] start end x0 site
            set place [expr {max($cursor, $start) + $pad}]
            set place [expr {$x0 + int(ceil(($place - $x0) / double($site))) * $site}]
            if {$place + $width + $pad <= $end} break
            incr index
            set pad [expr {$cell == $tie_index ? $site : 0}]
        }
        if {$index >= [llength $free]} {
            return {}
        }
        lappend places $place
        set cursor [expr {$place + $width + $pad}]
        incr cell
    }
    return $places
}

proc row_places {point widths tie_index search} {
    global rows
    lassign $point x y
    set best {}
    foreach row_y [dict keys $rows] {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $search} continue
        set free [free_stretches $row_y]
        for {set first 0} {$first < [llength $free]} {incr first} {
            set start [lindex $free $first 0]
            if {abs($start - $x) > 2 * $search} continue
            set places [pack $free $first $widths $tie_index]
            if {![llength $places]} continue
            set span [expr {[lindex $places end] + [lindex $widths end] - [lindex $places 0]}]
            if {$span > $::env(SPARE_SPAN) * $::dbu} continue
            set cost [expr {abs([lindex $places 0] + $span / 2 - $x) + $dy + $span}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row_y [lindex $free $first 4] $places]
            }
        }
    }
    return $best
}

proc build_cluster {point} {
    global block kinds clusters rows occupants removed
    set index [format %02d [llength $clusters]]
    set cells {}
    set widths {}
    set tie_index 0
    foreach {kind master} $kinds {
        if {$kind eq "tie"} {
            set tie_index [llength $cells]
        }
        set inst [odb::dbInst_create $block [$::db findMaster $master] spare_${index}_$kind]
        lappend cells $inst
        lappend widths [[$inst getMaster] getWidth]
    }
    # the search widens up to three times where macros or dense logic leave no room
    set found {}
    foreach factor {1 2 3} {
        set found [row_places $point $widths $tie_index [expr {$factor * $::env(SPARE_SEARCH) * $::dbu}]]
        if {$found ne {}} break
    }
    if {$found eq {}} {
        error "spares: no room in one row within [expr {3 * $::env(SPARE_SEARCH)}] um of $point"
    }
    lassign $found cost row_y orient places
    set span_low [lindex $places 0]
    set span_high [expr {[lindex $places end] + [lindex $widths end]}]
    set kept {}
    foreach item [expr {[dict exists $occupants $row_y] ? [dict get $occupants $row_y] : {}}] {
        lassign $item low high other fill
        set covered 0
        foreach place $places width $widths {
            if {$fill && $low < $place + $width && $high > $place} {
                set covered 1
            }
        }
        if {$covered} {
            lappend removed [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $item
        }
    }
    foreach inst $cells place $places width $widths {
        $inst setOrient $orient
        $inst setLocation $place $row_y
        $inst setPlacementStatus PLACED
        lappend kept [list $place [expr {$place + $width}] $inst 0]
    }
    dict set occupants $row_y $kept

    set low [odb::dbNet_create $block spare_${index}_low]
    set tie [$block findInst spare_${index}_tie]
    [$tie findITerm LO] connect $low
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
    lappend clusters [list $index $point $cells [centre $cells]]
}

set db [ord::get_db]
load_rows
set removed {}
set clusters {}
foreach point $points {
    build_cluster $point
}

# further clusters at registers that are still out of reach of a cluster centre
proc farthest {} {
    set worst {0 {}}
    foreach register $::registers {
        set best {}
        foreach cluster $::clusters {
            set d [distance $register [lindex $cluster 3]]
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

set limit [expr {$::env(SPARE_LIMIT) * $dbu}]
while {1} {
    lassign [farthest] worst register
    if {$worst <= $limit} break
    build_cluster $register
}

global_connect
check_placement

set area 0.0
set count 0
foreach cluster $clusters {
    foreach inst [lindex $cluster 2] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($um * $um)}]
        incr count
    }
}
set report [open $::env(REPORTS_DIR)/f1_spares.txt w]
puts $report "clusters [llength $clusters]"
puts $report "cells $count"
puts $report [format "area_um2 %.1f" $area]
puts $report [format "farthest_register_um %.1f" [expr {$worst / $um}]]
puts $report "fill_removed [llength $removed]"
foreach cluster $clusters {
    lassign $cluster index point cells middle
    lassign $middle x y
    puts $report [format "cluster %s %.1f %.1f" $index [expr {$x / $um}] [expr {$y / $um}]]
}
foreach name $removed {
    puts $report "removed $name"
}
close $report

write_db $::env(RESULTS_DIR)/spares.odb
write_def $::env(RESULTS_DIR)/spares.def
