source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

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

# L-shaped core at the target utilization
# Taps take a share of the rows, which lie outside the macros.
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2.0 * $::env(TAP_DISTANCE))}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set notch_share [expr {$::env(NOTCH_WIDTH_SHARE) * $::env(NOTCH_HEIGHT_SHARE)}]
proc l_area {width height} {
    global margin notch_share
    expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_share * $width * $height}
}
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
    set width [expr {($low + $high) / 2}]
    if {[l_area $width [expr {$aspect * $width}]] < $core_target} {
        set low $width
    } else {
        set high $width
    }
}
set die_width [expr {ceil($high / $site_width) * $site_width}]
set die_height [expr {ceil($aspect * $high / $row_height) * $row_height}]

# A level that keeps another level's outline and pins reads both from that level's floorplan.
if {[info exists ::env(OUTLINE_DEF)]} {
    set outline [open $::env(OUTLINE_DEF)]
    set outline_text [read $outline]
    close $outline
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $outline_text -> outline_dbu]
        || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $outline_text -> width_dbu height_dbu]} {
        error "floorplan: no die area in $::env(OUTLINE_DEF)"
    }
    set die_width [expr {$width_dbu / double($outline_dbu)}]
    set die_height [expr {$height_dbu / double($outline_dbu)}]
    puts "floorplan: outline of $::env(OUTLINE_DEF), [format %.2f $die_width] x [format %.2f $die_height] um"
}

# the macro stack needs this much height, whatever the logic
set channel $::env(MACRO_CHANNEL)
set sram [[ord::get_db] findMaster $::env(SRAM_MACRO)]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set north_strip [expr {2 * $channel}]
set central_channel [expr {2 * $channel}]
set stack [expr {2 * $margin + 4 * $sram_height + 3 * $channel + $central_channel + $north_strip}]
if {$die_height < $stack} {
    puts "floorplan: the macro stack sets the height ($stack um against [format %.1f $die_height] um from utilization)"
    set die_height [expr {ceil($stack / $row_height) * $row_height}]
    set die_width [expr {ceil($die_height / $aspect / $site_width) * $site_width}]
}

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_tracks

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# notch for the scan converter, northeast
# Its edges follow the site and row grid of the core, and the core keeps its margin from them.
set notch_x [expr {$core_x0 + round(($die_width * (1.0 - $::env(NOTCH_WIDTH_SHARE)) - $core_x0) / $site_width) * $site_width}]
set notch_y [expr {$core_y0 + round(($die_height * (1.0 - $::env(NOTCH_HEIGHT_SHARE)) - $core_y0) / $row_height) * $row_height}]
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

# Tops of the SRAMs go 0.8 um above a multiple of 6.9 um, where their pins were seen to route.
proc snap_macro {x y} {
    global site_width core_x0 sram_height
    set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
    set top [expr {ceil(($y + $sram_height - 0.8) / 6.9) * 6.9 + 0.8}]
    list [format %.3f $x] [format %.3f [expr {$top - $sram_height}]]
}

# lower half: line slots in columns, even SRAMs north and odd south, read ports facing the central channel
set column_gap [expr {1.5 * $channel}]
set odd_row_y [expr {$core_y0 + $channel}]
set even_row_y [expr {$odd_row_y + $sram_height + $central_channel}]
set even_row_top [expr {$even_row_y + $sram_height}]
set placements {}
foreach slot {0 1 2} {
    set x [expr {$core_x0 + $channel + $slot * ($sram_width + $column_gap)}]
    lappend placements u_line${slot}_even $x $even_row_y MX
    lappend placements u_line${slot}_odd $x $odd_row_y R0
}

# upper left leg: voxel banks under the loader, the classification table between them and the lines
set bank_y [expr {$core_y1 - $north_strip - $sram_height}]
set bank_x [expr {$core_x0 + 2 * $channel}]
lappend placements u_bank_even $bank_x $bank_y MX
lappend placements u_bank_odd [expr {$bank_x + $sram_width + $column_gap}] $bank_y MX
lappend placements u_class [expr {($core_x0 + $core_notch_x - $sram_width) / 2}] \
    [expr {($even_row_top + $bank_y - $sram_height) / 2}] R0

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

# pins by side
set left_leg_top "top:[expr {$core_x0 + $channel}]-[expr {$notch_x - $channel}]"
set upper_west "left:[expr {$die_height / 2 + $channel}]-[expr {$die_height - $channel}]"
set south_east "bottom:[expr {$die_width * 2 / 3}]-[expr {$die_width - $channel}]"
set north_ports [get_ports {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $north_ports -region $left_leg_top
set_io_pin_constraint -pin_names [get_ports s_axis_*] -region $upper_west
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region $south_east
if {![info exists ::env(OUTLINE_DEF)]} {
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
        -exclude top:$notch_x-$die_width -exclude right:$notch_y-$die_height
} else {
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $outline_text -> pins_text]} {
        error "floorplan: no pins in $::env(OUTLINE_DEF)"
    }
    set copied 0
    set tech [[ord::get_db] getTech]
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
}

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
puts $report "notch_um [format %.2f $notch_x] [format %.2f $notch_y]"
puts $report "l_core_um2 [format %.0f $l_core]"
puts $report "scan_cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($placed_area + $cell_area) / $l_core}]]"
puts $report "channel_mouths $mouths"
close $report

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
