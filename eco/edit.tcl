set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_masters [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)]

# buffer between each m_axi port and the logic
proc port_buffers {} {
    set buffers {}
    foreach port [get_ports m_axi_*] {
        set net [get_nets -of_objects $port]
        if {[get_property $port direction] eq "output"} {
            set pins [get_pins -of_objects $net -filter "direction == output"]
        } else {
            set pins [get_pins -of_objects $net -filter "direction == input"]
        }
        if {[llength $pins] != 1} {
            error "eco: [get_full_name $port] has [llength $pins] cells beside it"
        }
        set cell [get_cells -of_objects $pins]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            error "eco: [get_full_name $cell] at [get_full_name $port] is no buffer"
        }
        dict set buffers [get_full_name $port] [sta::sta_to_db_inst $cell]
    }
    return $buffers
}

# Wires of the nets on a cell that moved, changed or came new are taken off, so that the
# router joins their pins afresh.
proc unroute {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# occupied stretches of each row, as {x0 x1 inst fill} by the row's y
proc load_rows {} {
    global block rows occupants
    set rows {}
    set occupants {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [$inst isBlock]} continue
        set box [$inst getBBox]
        dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $inst [expr {[[$inst getMaster] getName] in $::fill_masters}]]
    }
}

# Puts a cell in the row place nearest to x and y (database units) that holds no cell but
# filler or decap, and removes the filler and decap that it covers. The names of those go
# to ::removed.
proc place_beside {inst x y} {
    global rows occupants removed
    set width [[$inst getMaster] getWidth]
    set box [$inst getBBox]
    set own [$box yMin]
    if {[dict exists $occupants $own]} {
        set kept {}
        foreach item [dict get $occupants $own] {
            if {[lindex $item 2] ne $inst} {
                lappend kept $item
            }
        }
        dict set occupants $own $kept
    }
    set nearest {}
    foreach row_y [dict keys $rows] {
        lappend nearest [list [expr {abs($row_y - $y)}] $row_y]
    }
    set best {}
    foreach item [lsort -integer -index 0 $nearest] {
        lassign $item distance row_y
        if {[llength $best] && $distance >= [lindex $best 0]} break
        set taken {}
        if {[dict exists $occupants $row_y]} {
            foreach item [dict get $occupants $row_y] {
                if {![lindex $item 3]} {
                    lappend taken [lrange $item 0 1]
                }
            }
        }
        set taken [lsort -integer -index 0 $taken]
        foreach segment [dict get $rows $row_y] {
            lassign $segment x0 x1 orient site
            set start $x0
            foreach stretch [concat $taken [list [list $x1 $x1]]] {
                lassign $stretch low high
                if {$high <= $start} continue
                set end [expr {min($low, $x1)}]
                if {$end - $start >= $width} {
                    set place [expr {min(max($x, $start), $end - $width)}]
                    set place [expr {$x0 + int(round(($place - $x0) / double($site))) * $site}]
                    if {$place < $start} {
                        incr place $site
                    }
                    if {$place + $width > $end} {
                        incr place -$site
                    }
                    set cost [expr {abs($place - $x) + $distance}]
                    if {$place >= $start && $place + $width <= $end && (![llength $best] || $cost < [lindex $best 0])} {
                        set best [list $cost $place $row_y $orient]
                    }
                }
                set start [expr {max($start, $high)}]
                if {$start >= $x1} break
            }
        }
    }
    if {![llength $best]} {
        error "eco: no room for [$inst getName]"
    }
    lassign $best cost place row_y orient
    set kept {}
    set occupied [expr {[dict exists $occupants $row_y] ? [dict get $occupants $row_y] : {}}]
    foreach item $occupied {
        lassign $item low high other fill
        if {$fill && $low < $place + $width && $high > $place} {
            lappend removed [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $item
        }
    }
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    lappend kept [list $place [expr {$place + $width}] $inst 0]
    dict set occupants $row_y $kept
}

# Every cell but the given ones is locked, so that no step moves it, and gets its own status
# back from unlock.
proc lock {movable} {
    set free {}
    foreach inst $movable {
        dict set free $inst 1
    }
    set statuses {}
    foreach inst [$::block getInsts] {
        if {[dict exists $free $inst] || ![$inst isPlaced]} continue
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $statuses
}

proc unlock {statuses} {
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

proc legalize {changed} {
    set statuses [lock $changed]
    detailed_placement
    unlock $statuses
    check_placement
}
