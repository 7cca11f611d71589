source [file join [file dirname [info script]] .. flow libraries.tcl]

read_db $::env(ECO_START)
source [file join [file dirname [info script]] edit.tcl]
set_thread_count $::env(NUM_CORES)

# east edge of the lower leg, a macro channel clear of the die corner and of the notch
set die [$block getDieArea]
set notch_y ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] && [$box yMin] > [$die yMin]} {
        set notch_y [$box yMin]
    }
}
if {$notch_y eq ""} {
    error "eco pins: no notch obstruction"
}
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set low [expr {[$die yMin] + $channel}]
set high [expr {$notch_y - $channel}]

# pin shape of the west edge
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_H)]
set shape ""
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer && [$box xMin] == [$die xMin]} {
                set shape [list [$box getDX] [$box getDY]]
            }
        }
    }
}
if {$shape eq ""} {
    error "eco pins: no $::env(IO_PLACER_H) pin on the west edge"
}
lassign $shape pin_width pin_height

# m_axi ports from west to east along the south edge
set order {}
foreach port [get_ports m_axi_*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] != [$die yMin]} {
        error "eco pins: [$bterm getName] is not on the south edge"
    }
    lappend order [list [$box xMin] $bterm]
}
set order [lsort -integer -index 0 $order]

# The pins take every second track from the south end of the span, in the same order going
# north, which keeps them as close together as on the south edge and nearest the registers.
set tracks {}
foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$track - $pin_height / 2 >= $low} {
        lappend tracks $track
    }
}
set pin_x [expr {([$die xMax] - $pin_width / 2.0) / $dbu}]
set buffers [port_buffers]
set moved {}
set index 0
foreach item $order {
    set bterm [lindex $item 1]
    set y [lindex $tracks [expr {2 * $index}]]
    incr index
    if {$y eq "" || $y + $pin_height / 2 > $high} {
        error "eco pins: [llength $order] pins do not fit between [expr {$low / $dbu}] and [expr {$high / $dbu}] um"
    }
    place_pin -pin_name [$bterm getName] -layer $::env(IO_PLACER_H) -location [list $pin_x [expr {$y / double($dbu)}]] \
        -pin_size [list [expr {$pin_width / double($dbu)}] [expr {$pin_height / double($dbu)}]]
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend moved [dict get $buffers [$bterm getName]] $y
}

# port buffers beside their pins, at the core's east edge
load_rows
set removed {}
set core_east [[$block getCoreArea] xMax]
foreach {inst y} $moved {
    unroute $inst
    set width [[$inst getMaster] getWidth]
    place_beside $inst [expr {$core_east - $width}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}
legalize [dict keys $moved]

set report [open $::env(REPORTS_DIR)/eco_pins.txt w]
puts $report "pins_moved [llength $order]"
puts $report "pin_span_um [format %.2f [expr {[lindex $tracks 0] / double($dbu)}]] [format %.2f [expr {[lindex $tracks [expr {2 * [llength $order] - 2}]] / double($dbu)}]]"
puts $report "buffers_moved [dict size $moved]"
puts $report "fill_removed [llength $removed]"
foreach inst [dict keys $moved] {
    puts $report "moved [$inst getName]"
}
foreach name $removed {
    puts $report "removed $name"
}
close $report

write_db $::env(RESULTS_DIR)/pins.odb
write_def $::env(RESULTS_DIR)/pins.def
