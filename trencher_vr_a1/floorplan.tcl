source [file join flow libraries.tcl]
source [file join flow scan_cells.tcl]

read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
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
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The notch keeps the size of trencher_vr's, for the unchanged scan converter beside the block.
# The height is set for the two line SRAMs stacked under the notch with their read channel
# between them, and the width follows from the utilization over the L.
set margin $::env(CORE_MARGIN)
set notch_width $::env(A1_NOTCH_WIDTH)
set notch_height $::env(A1_NOTCH_HEIGHT)
set die_height [expr {round($::env(A1_DIE_HEIGHT) / $row_height) * $row_height}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2.0 * $::env(TAP_DISTANCE))}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set die_width [expr {($core_target + $notch_width * $notch_height) / ($die_height - 2 * $margin) + 2 * $margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
if {[info exists ::env(A1_DIE_WIDTH)] && $::env(A1_DIE_WIDTH) ne ""} {
    puts "floorplan: width [format %.2f $die_width] um for the utilization, [format %.2f $::env(A1_DIE_WIDTH)] um kept"
    set die_width [expr {round($::env(A1_DIE_WIDTH) / $site_width) * $site_width}]
}
set die_area [expr {$die_width * $die_height}]
if {$die_area > $::env(A1_DIE_AREA_LIMIT)} {
    error "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um is [format %.0f $die_area] um2, over $::env(A1_DIE_AREA_LIMIT)"
}
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, [format %.0f $die_area] um2"

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_tracks

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# notch for the scan converter, northeast, of trencher_vr's size
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
foreach value [list [expr {($notch_x - $core_x0) / $site_width}] [expr {($notch_y - $core_y0) / $row_height}]] {
    if {abs($value - round($value)) > 1e-6} {
        error "floorplan: the notch corner [format {%.3f %.3f} $notch_x $notch_y] is off the site and row grid"
    }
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

# macros by wrapper instance
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
        if {$wrapper in [split [$inst getName] {./}]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $::env(SRAM_MACRO) under $wrapper"
    }
    return [lindex $found 0]
}

set sram [[ord::get_db] findMaster $::env(SRAM_MACRO)]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Tops of the SRAMs go 0.8 um above a multiple of 6.9 um, where their pins were seen to route,
# rounded down, so that no channel grows past the space that the outline leaves it.
proc snap_macro {x y} {
    global site_width core_x0 sram_height
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set top [expr {floor(($y + $sram_height - 0.8) / 6.9) * 6.9 + 0.8}]
    list [format %.3f $x] [format %.3f [expr {$top - $sram_height}]]
}

# lower part, across the whole width: the six line SRAMs in two rows of three, even SRAMs north
# (MX) and odd south (R0), so that their read ports face the read channel between the rows. Two
# columns stand under the west part and the third at the east end under the notch. The strip
# between the second and third columns lies under the notch's inner corner, so that the wires
# from the west part come straight down into it, to the warp and the frame writer by the m_axi
# pins.
set line_gap $::env(A1_LINE_GAP)
set odd_row_y [expr {$core_y0 + $::env(A1_LINE_SOUTH)}]
set even_row_y [expr {$odd_row_y + $sram_height + $::env(A1_READ_CHANNEL)}]
set even_row_top [expr {$even_row_y + $sram_height}]
if {$even_row_top + $::env(MACRO_CHANNEL) > $core_notch_y} {
    error "floorplan: the line rows reach [format %.1f $even_row_top] um, under the notch's [format %.1f $core_notch_y] um less a channel"
}
set placements {}
foreach slot {0 1 2} {
    if {$slot < 2} {
        set x [expr {$core_x0 + $::env(A1_LINE_WEST) + $slot * ($sram_width + $line_gap)}]
    } else {
        set x [expr {$core_x1 - $line_gap - $sram_width}]
    }
    lappend placements u_line${slot}_even $x $even_row_y MX
    lappend placements u_line${slot}_odd $x $odd_row_y R0
}

# upper part, west of the notch: the voxel banks side by side under the loader, write faces north
# (MX), with even gaps to the core edge and the notch and a wider one between them; the
# classification table
# beneath the eastern bank, between the banks and the lines, which leaves the resampler and the
# skip engine one open field west of it
set west_width [expr {$core_notch_x - $core_x0}]
set bank_middle $::env(A1_BANK_MIDDLE)
set bank_gap [expr {($west_width - 2 * $sram_width - $bank_middle) / 2.0}]
if {$bank_gap < $::env(MACRO_CHANNEL)} {
    error "floorplan: [format %.1f $bank_gap] um beside the voxel banks, under the $::env(MACRO_CHANNEL) um channel"
}
set bank_y [expr {$core_y1 - $::env(A1_NORTH_STRIP) - $sram_height}]
lappend placements u_bank_even [expr {$core_x0 + $bank_gap}] $bank_y MX
lappend placements u_bank_odd [expr {$core_x0 + $bank_gap + $bank_middle + $sram_width}] $bank_y MX
set class_y [expr {$even_row_top + $::env(A1_CLASS_SOUTH_SHARE) * ($bank_y - $sram_height - $even_row_top)}]
lappend placements u_class [expr {$core_x0 + $bank_gap + $bank_middle + $sram_width}] $class_y R0

foreach {wrapper x y orient} $placements {
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [snap_macro $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# soft blockages in the mouths of the channels between macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set mouths 0
set channel $::env(MACRO_CHANNEL)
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

# Pins on the edges of trencher_vr and in its order, from its final DEF. The s_axis pins keep
# their distance from the north edge, as the upper leg keeps its end there. The north pins of the left leg are spread over its shorter top
# edge in the same proportion, on the tracks of their layer and at least two tracks apart.
set outline [open $::env(OUTLINE_DEF)]
set outline_text [read $outline]
close $outline
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $outline_text -> outline_dbu]
    || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $outline_text -> width_dbu height_dbu]
    || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $outline_text -> pins_text]} {
    error "floorplan: no die area or pins in $::env(OUTLINE_DEF)"
}
set scale [expr {$dbu / double($outline_dbu)}]
set tech [[ord::get_db] getTech]
set base_width [expr {round($width_dbu * $scale)}]
set base_height [expr {round($height_dbu * $scale)}]
set width [expr {round($die_width * $dbu)}]
set height [expr {round($die_height * $dbu)}]
set base_notch_x [expr {$base_width - round($notch_width * $dbu)}]
set left_low [expr {round(($core_x0 + $channel) * $dbu)}]
set left_high [expr {round(($notch_x - $channel) * $dbu)}]
set north {}
set south {}
set others {}
foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline \
    {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
    $pins_text] {
    set shape [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
    set x [expr {round($x * $scale)}]
    set y [expr {round($y * $scale)}]
    if {$y + [lindex $shape 3] >= $base_height} {
        lappend north [list $x $name $layer $shape [expr {$y - $base_height + $height}]]
    } elseif {$x + [lindex $shape 0] <= 0} {
        lappend others [list $name $layer $shape $x [expr {$y - $base_height + $height}]]
    } elseif {$y + [lindex $shape 1] <= 0 && $x >= $base_notch_x} {
        lappend south [list $x $name $layer $shape $y]
    } else {
        error "floorplan: pin $name of $::env(OUTLINE_DEF) is on no edge that the derivative keeps"
    }
}
# The m_axi pins keep their spacing, as one group centred on the strip between the second and
# third line columns, where the warp and the frame writer lie.
set line_edges {}
foreach shape $macros {
    if {[lindex $shape 1] < $core_notch_y} {
        lappend line_edges [lindex $shape 0] [lindex $shape 2]
    }
}
set line_edges [lsort -real -unique $line_edges]
set strip_x0 [lindex $line_edges 3]
set strip_x1 [lindex $line_edges 4]
set south [lsort -integer -index 0 $south]
set south_shift [expr {round(($strip_x0 + $strip_x1) / 2.0 * $dbu - ([lindex $south 0 0] + [lindex $south end 0]) / 2.0)}]
set south_grid [$block findTrackGrid [$tech findLayer [lindex $south 0 2]]]
set south_tracks [$south_grid getGridX]
set south_step [expr {[lindex $south_tracks 1] - [lindex $south_tracks 0]}]
set south_shift [expr {round($south_shift / double($south_step)) * $south_step}]
foreach item $south {
    lassign $item x name layer shape y
    lappend others [list $name $layer $shape [expr {$x + $south_shift}] $y]
}

set north [lsort -integer -index 0 $north]
set base_low [lindex $north 0 0]
set base_high [lindex $north end 0]
# Track indices on the pins' layer, at least two tracks apart: a pass from the west pushes
# crowded pins east, and one from the east pulls back those pushed past the leg's last track.
set layer [lindex $north 0 2]
set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
set first_track [lindex $tracks 0]
set step [expr {[lindex $tracks 1] - $first_track}]
set low_index [expr {int(ceil(($left_low - $first_track) / double($step)))}]
set high_index [expr {int(floor(($left_high - $first_track) / double($step)))}]
set indices {}
set previous -1000000
foreach item $north {
    lassign $item x name item_layer
    if {$item_layer ne $layer} {
        error "floorplan: north pin $name on $item_layer, not $layer"
    }
    set wanted [expr {$left_low + ($x - $base_low) * double($left_high - $left_low) / ($base_high - $base_low)}]
    set index [expr {max(int(round(($wanted - $first_track) / double($step))), $previous + 2, $low_index)}]
    lappend indices $index
    set previous $index
}
set next [expr {$high_index + 2}]
for {set i [expr {[llength $indices] - 1}]} {$i >= 0} {incr i -1} {
    set index [expr {min([lindex $indices $i], $next - 2)}]
    lset indices $i $index
    set next $index
}
if {[lindex $indices 0] < $low_index} {
    error "floorplan: [llength $north] north pins do not fit on the top edge of the left leg"
}
foreach item $north index $indices {
    lassign $item x name item_layer shape y
    lappend others [list $name $layer $shape [expr {$first_track + $index * $step}] $y]
}
set copied 0
foreach item $others {
    lassign $item name layer shape x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: no port $name for the pin in $::env(OUTLINE_DEF)"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    lassign $shape x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus FIRM
    incr copied
}
set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$copied != $signal_ports} {
    error "floorplan: $copied pins placed from $::env(OUTLINE_DEF) for $signal_ports signal ports"
}
puts "floorplan: $copied pins from $::env(OUTLINE_DEF), [llength $north] of them on the north edge"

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
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "die_area_um2 [format %.0f $die_area]"
puts $report "notch_um [format %.2f $notch_x] [format %.2f $notch_y]"
puts $report "l_core_um2 [format %.0f $l_core]"
puts $report "scan_cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($placed_area + $cell_area) / $l_core}]]"
puts $report "bank_gap_um [format %.2f $bank_gap]"
puts $report "line_strip_um [format %.2f [expr {$strip_x1 - $strip_x0}]]"
set odd_box [[find_macro u_line0_odd] getBBox]
set even_box [[find_macro u_line0_even] getBBox]
puts $report "line_south_um [format %.2f [expr {[$odd_box yMin] / double($dbu) - $core_y0}]]"
puts $report "read_channel_um [format %.2f [expr {([$even_box yMin] - [$odd_box yMax]) / double($dbu)}]]"
puts $report "line_north_um [format %.2f [expr {$core_notch_y - [$even_box yMax] / double($dbu)}]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
puts $report "channel_mouths $mouths"
close $report

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
