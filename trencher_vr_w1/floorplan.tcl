source [file join flow libraries.tcl]
source [file join flow scan_cells.tcl]

read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# area of the scan netlist, each flip-flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[set twin [scan_master [$master getName]]] ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# trencher_vr's die and pins
set outline [open $::env(OUTLINE_DEF)]
set outline_text [read $outline]
close $outline
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $outline_text -> outline_dbu]
    || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $outline_text -> width_dbu height_dbu]
    || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $outline_text -> pins_text]} {
    error "floorplan: no die area or pins in $::env(OUTLINE_DEF)"
}
set die_width [expr {$width_dbu / double($outline_dbu)}]
set die_height [expr {$height_dbu / double($outline_dbu)}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_tracks

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# notch of trencher_vr, from its obstruction over the northeast corner
set notch_x ""
foreach {match x0 y0 x1 y1} [regexp -all -inline {LAYER met5 [^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $outline_text] {
    if {$x1 == $width_dbu && $y1 == $height_dbu} {
        set notch_x [expr {$x0 / double($outline_dbu)}]
        set notch_y [expr {$y0 / double($outline_dbu)}]
    }
}
if {$notch_x eq ""} {
    error "floorplan: no notch obstruction in $::env(OUTLINE_DEF)"
}
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($core_notch_y * $dbu)} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {int(round(($core_notch_x - $core_x0) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region [list $core_notch_x $core_notch_y $die_width $die_height]
foreach layer {met1 met2 met3 met4 met5} {
    create_obstruction -region [list $notch_x $notch_y $die_width $die_height] -layer $layer
}

# macros by wrapper instance, each on its own master
proc find_macro {wrapper master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {$wrapper in [split [$inst getName] {./}]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master under $wrapper"
    }
    return [lindex $found 0]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no master $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size $::env(W1_LINE_MACRO)] sram_width sram_height
lassign [master_size $::env(W1_TABLE_MACRO)] table_width table_height

# Tops of the SRAMs go 0.8 um above a multiple of 6.9 um, where their pins were seen to route,
# rounded down, so that no channel grows past the space that the outline leaves it.
proc snap_macro {x y height} {
    global site_width core_x0
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set top [expr {floor(($y + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    list [format %.3f $x] [format %.3f [expr {$top - $height}]]
}

# columns and rows
# Two columns stand west of the notch and one under it. Rows count from the south: the first
# row's write faces look south, the first two rows' read faces meet across the read channel, and
# the voxel banks take the top row under the north strip, write faces north to the loader.
set west_x [expr {$core_x0 + $::env(W1_WEST_CHANNEL)}]
set middle_x [expr {$west_x + $sram_width + $::env(W1_MIDDLE_CHANNEL)}]
set notch_column_x [expr {$core_notch_x + $::env(W1_NOTCH_GAP)}]
set east_channel [expr {$core_notch_x - $middle_x - $sram_width}]
set first_y [expr {$core_y0 + $::env(W1_SOUTH_CHANNEL)}]
set second_y [expr {$first_y + $sram_height + $::env(W1_READ_CHANNEL)}]
set third_y [expr {$second_y + $sram_height + $::env(W1_SECOND_CHANNEL)}]

# Each candidate lists wrapper, master, x, y and orientation. Columns west of the middle channel
# are mirrored, so that every port-0 address and control face looks into the middle channel.
set placements {}
switch $::env(W1_CANDIDATE) {
    columns {
        # The six line SRAMs fill three rows of the west columns round the compositor in the middle
        # channel, slot by row, even west and odd east. The table stands under the notch by its
        # inner corner, with the lanes' field south of it.
        set bank_y [expr {$third_y + $sram_height + $::env(W1_THIRD_CHANNEL)}]
        foreach slot {0 1 2} y [list $first_y $second_y $third_y] west {MY R180 MY} east {R0 MX R0} {
            lappend placements u_line${slot}_even $::env(W1_LINE_MACRO) $west_x $y $west
            lappend placements u_line${slot}_odd $::env(W1_LINE_MACRO) $middle_x $y $east
        }
        lappend placements u_class $::env(W1_TABLE_MACRO) $notch_column_x \
            [expr {$core_notch_y - $::env(W1_READ_CHANNEL) - $table_height}] R0
    }
    spread {
        # A slot to each column, even north and odd south, as trencher_vr_a1 has them: the lines
        # span the lower part round the compositor, and the warp and frame writer sit in the strip
        # between the second column and the one under the notch, over the m_axi pins. The table
        # takes the third row, and the field beside it holds the occupancy store, the skip engine
        # and the resampler under the banks.
        set bank_y [expr {$third_y + $table_height + $::env(W1_THIRD_CHANNEL)}]
        foreach slot {0 1 2} x [list $west_x $middle_x $notch_column_x] even {R180 MX MX} odd {MY R0 R0} {
            lappend placements u_line${slot}_even $::env(W1_LINE_MACRO) $x $second_y $even
            lappend placements u_line${slot}_odd $::env(W1_LINE_MACRO) $x $first_y $odd
        }
        # At the east edge of the west column the table bounds the field by the middle channel and
        # the notch; against the notch it leaves the field open to the west core edge.
        if {$::env(W1_TABLE_SIDE) eq "west"} {
            set table_x [expr {$west_x + $sram_width - $table_width}]
        } else {
            set table_x [expr {$core_notch_x - $::env(W1_TABLE_NOTCH_GAP) - $table_width}]
        }
        lappend placements u_class $::env(W1_TABLE_MACRO) $table_x $third_y R0
    }
    default {
        error "floorplan: no candidate $::env(W1_CANDIDATE)"
    }
}
lappend placements u_bank_even $::env(W1_LINE_MACRO) $west_x $bank_y R180
lappend placements u_bank_odd $::env(W1_LINE_MACRO) $middle_x $bank_y MX

foreach {wrapper master x y orient} $placements {
    set inst [find_macro $wrapper $master]
    lassign [master_size $master] width height
    place_macro -macro_name [$inst getName] -location [snap_macro $x $y $height] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set north_strip [expr {$core_y1 - [lindex [lsort -real -index 3 $macros] end 3]}]
foreach {name width} [list east_channel $east_channel north_strip $north_strip] {
    if {$width < $::env(MACRO_CHANNEL)} {
        error "floorplan: $name of [format %.1f $width] um, under the $::env(MACRO_CHANNEL) um channel"
    }
}

# soft blockages in the mouths of the channels between macros
set channel $::env(MACRO_CHANNEL)
set mouths 0
foreach first $macros {
    foreach second $macros {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $bx0 - $ax1 <= 3 * $channel && min($ay1, $by1) - max($ay0, $by0) > 0} {
            set low [expr {max($ay0, $by0)}]
            set high [expr {min($ay1, $by1)}]
            set depth [expr {min($bx0 - $ax1, ($high - $low) / 4)}]
            create_blockage -soft -region [list $ax1 $low $bx0 [expr {$low + $depth}]]
            create_blockage -soft -region [list $ax1 [expr {$high - $depth}] $bx0 $high]
            incr mouths 2
        }
        if {$by0 >= $ay1 && $by0 - $ay1 <= 3 * $channel && min($ax1, $bx1) - max($ax0, $bx0) > 0} {
            set low [expr {max($ax0, $bx0)}]
            set high [expr {min($ax1, $bx1)}]
            set depth [expr {min($by0 - $ay1, ($high - $low) / 4)}]
            create_blockage -soft -region [list $low $ay1 [expr {$low + $depth}] $by0]
            create_blockage -soft -region [list [expr {$high - $depth}] $ay1 $high $by0]
            incr mouths 2
        }
    }
}

# partial blockages off the macro corners, where the wires of two channels turn into each other
# A corner square keeps to the core and off the notch and the other macros' halos.
set halo $::env(MACRO_ROW_HALO)
set size $::env(W1_CORNER_SIZE)
set corners 0
proc free_box {box macros halo} {
    lassign $box x0 y0 x1 y1
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 + $halo && $mx0 - $halo < $x1 && $y0 < $my1 + $halo && $my0 - $halo < $y1} {
            return 0
        }
    }
    return 1
}
foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
        set x [expr {$dx < 0 ? $mx0 - $halo - $size : $mx1 + $halo}]
        set y [expr {$dy < 0 ? $my0 - $halo - $size : $my1 + $halo}]
        set box [list $x $y [expr {$x + $size}] [expr {$y + $size}]]
        lassign $box x0 y0 x1 y1
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} continue
        if {$x1 > $core_notch_x && $y1 > $core_notch_y} continue
        if {![free_box $box [lsearch -all -inline -not -exact $macros $macro] $halo]} continue
        create_blockage -region $box -max_density $::env(W1_CORNER_DENSITY)
        incr corners
    }
}

# pins at trencher_vr's coordinates
set copied 0
set tech [$db getTech]
set scale [expr {$dbu / double($outline_dbu)}]
foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline \
    {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
    $pins_text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: no port $name for the pin in $::env(OUTLINE_DEF)"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] \
        [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $pin setPlacementStatus FIRM
    incr copied
}
set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$copied != $signal_ports} {
    error "floorplan: $copied pins copied from $::env(OUTLINE_DEF) for $signal_ports signal ports"
}
puts "floorplan: $copied pins as in $::env(OUTLINE_DEF)"

# taps
tapcell -tapcell_master $::env(TAP_CELL_NAME) -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# utilization over the L
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set l_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report "candidate $::env(W1_CANDIDATE)"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "die_area_um2 [format %.0f [expr {$die_width * $die_height}]]"
puts $report "notch_um [format %.2f $notch_x] [format %.2f $notch_y]"
puts $report "l_core_um2 [format %.0f $l_core]"
puts $report "scan_cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($placed_area + $cell_area) / $l_core}]]"
puts $report "east_channel_um [format %.2f $east_channel]"
puts $report "north_strip_um [format %.2f $north_strip]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %s %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
puts $report "channel_mouths $mouths"
puts $report "corner_blockages $corners"
close $report

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
