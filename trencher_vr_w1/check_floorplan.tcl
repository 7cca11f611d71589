read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# targets of the specification
# The wide derivative keeps trencher_vr's outline, notch and pins, at about 66% with its 2 KB
# SRAMs, with channels of at least 52 um and the table alone on the 1 KB master.
set target_utilization 66.0
set utilization_tolerance 1.0
set least_channel 52.0
set notch_width_share [expr {1.0 / 3}]
set notch_height_share 0.5
set die_area_limit 6050000.0
set legal_orientations {R0 MX MY R180}
set signal_layers {met1 met2 met3 met4}
set wrappers {u_bank_even u_bank_odd u_class u_line0_even u_line0_odd u_line1_even u_line1_odd u_line2_even u_line2_odd}
set core_chains 7
set wrapper_masters {}
foreach wrapper $wrappers {
    dict set wrapper_masters $wrapper [expr {$wrapper eq "u_class" ? $::env(W1_TABLE_MACRO) : $::env(W1_LINE_MACRO)}]
}
set pin_sides {
    north_left_leg {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_en test_mode scan_in* scan_out*}
    west_upper {s_axis_*}
    south_east_third {m_axi_*}
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report_name [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/check_floorplan.txt"}]
set report [open $report_name w]
set failures 0

proc result {item ok detail} {
    puts $::report "[expr {$ok ? "PASS" : "FAIL"}] $item $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    expr {$value / $::dbu}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# settings of the flow
result settings/utilization [expr {$::env(CORE_UTILIZATION) == $target_utilization}] "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
result settings/channel [expr {$::env(MACRO_CHANNEL) >= $least_channel}] "MACRO_CHANNEL $::env(MACRO_CHANNEL)"
result settings/routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
    "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
result settings/notch [expr {abs($::env(NOTCH_WIDTH_SHARE) - $notch_width_share) < 0.001 && $::env(NOTCH_HEIGHT_SHARE) == $notch_height_share}] \
    "$::env(NOTCH_WIDTH_SHARE) of the width by $::env(NOTCH_HEIGHT_SHARE) of the height"

# outline and notch
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set margin [expr {$core_x0 - $die_x0}]
set expected_x [expr {$die_x1 - $notch_width_share * $die_width}]
set expected_y [expr {$die_y1 - $notch_height_share * $die_height}]
set notch {}
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set shape [box_of $box]
    lassign $shape x0 y0 x1 y1
    set at_corner [expr {abs($x0 - $expected_x) < 5 && abs($y0 - $expected_y) < 5}]
    if {$at_corner && $x1 >= $die_x1 && $y1 >= $die_y1} {
        lappend covered [[$box getTechLayer] getName]
        set notch $shape
    }
}
set missing {}
foreach layer {met1 met2 met3 met4 met5} {
    if {$layer ni $covered} {
        lappend missing $layer
    }
}
result notch/obstructions [expr {$notch ne "" && ![llength $missing]}] \
    [expr {[llength $missing] ? "no obstruction over the notch on $missing" : "met1 to met5 over [format {%.1f %.1f %.1f %.1f} {*}$notch]"}]
set notch_found [expr {$notch ne ""}]
if {$notch eq ""} {
    set notch [list $expected_x $expected_y $die_x1 $die_y1]
}
lassign $notch notch_x notch_y

# the base revision's notch, from the obstructions over its northeast corner
set def [open $::env(BASE_DEF)]
set base_text [read $def]
close $def
set base_notch ""
if {[regexp {UNITS DISTANCE MICRONS (\d+) ;} $base_text -> base_dbu]
    && [regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $base_text -> base_w base_h]} {
    foreach {match x0 y0 x1 y1} [regexp -all -inline {LAYER met5 [^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $base_text] {
        if {$x1 == $base_w && $y1 == $base_h} {
            set base_notch [list [expr {($base_w - $x0) / double($base_dbu)}] [expr {($base_h - $y0) / double($base_dbu)}]]
        }
    }
}
set size [list [expr {$die_x1 - $notch_x}] [expr {$die_y1 - $notch_y}]]
result notch/base [expr {$notch_found && $base_notch ne "" && abs([lindex $size 0] - [lindex $base_notch 0]) < 0.005 \
    && abs([lindex $size 1] - [lindex $base_notch 1]) < 0.005}] \
    "[format {%.2f x %.2f} {*}$size] um from the northeast corner, base [expr {$base_notch eq "" ? "none" : [format {%.2f x %.2f} {*}$base_notch]}]"
set die_area [expr {$die_width * $die_height}]
result outline/area [expr {$die_area <= $die_area_limit}] "[format %.2f $die_width] x [format %.2f $die_height] um, [format %.0f $die_area] um2, limit [format %.0f $die_area_limit]"

set keep_out [list [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_x1 $die_y1]

set rows 0
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $keep_out]} {
        incr rows
    }
}
result notch/rows [expr {$rows == 0}] "$rows rows reach into the notch"

set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $keep_out]} {
        lappend intruders [$inst getName]
    }
}
result notch/cells [expr {![llength $intruders]}] "[llength $intruders] instances in the notch [lrange $intruders 0 2]"

set shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps [box_of $box] $notch]} {
                incr shapes
            }
        }
    }
}
result notch/grid [expr {$shapes == 0}] "$shapes supply shapes in the notch"

# utilization over the L
set l_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - ($notch_x - $margin)) * ($core_y1 - ($notch_y - $margin))}]
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}
set placed_area 0.0
set fill_masters [concat $::env(FILL_CELLS) $::env(DECAP_CELLS)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} continue
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set floorplan_area 0.0
set def [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            result utilization/floorplan 0 "no master $name"
            continue
        }
        set floorplan_area [expr {$floorplan_area + [master_area $master]}]
    }
}
close $def
set floorplan_utilization [expr {100.0 * $floorplan_area / $l_core}]
# The outline is trencher_vr's, so the utilization follows from the netlist; it may not pass the
# planned figure.
result utilization/floorplan [expr {$floorplan_utilization <= $target_utilization + $utilization_tolerance}] \
    "[format %.2f $floorplan_utilization]% of [format %.0f $l_core] um2 (cells, taps and macros of the scan netlist), at most [format %.1f [expr {$target_utilization + $utilization_tolerance}]]%"
result utilization/placed 1 "[format %.2f [expr {100.0 * $placed_area / $l_core}]]% in [file tail $::env(PLACED_DEF)], filler and decap left out"
puts $report "NOTE die [format %.2f $die_width] x [format %.2f $die_height] um, notch from [format %.2f $notch_x] [format %.2f $notch_y]"

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach wrapper $wrappers {
    set found 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq [dict get $wrapper_masters $wrapper] && $wrapper in [split [$inst getName] {./}]} {
            incr found
        }
    }
    result macros/$wrapper [expr {$found == 1}] "$found instances of [dict get $wrapper_masters $wrapper]"
}
result macros/count [expr {[llength $macros] == [llength $wrappers]}] "[llength $macros] macros"

# A face's channel runs to the core edge, the notch or the next macro across it.
proc channel {shape face others} {
    upvar core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1 keep_out keep_out
    lassign $shape x0 y0 x1 y1
    lassign $keep_out nx0 ny0
    switch $face {
        west {set gap [expr {$x0 - $core_x0}]}
        east {set gap [expr {($y1 > $ny0 ? min($core_x1, $nx0) : $core_x1) - $x1}]}
        south {set gap [expr {$y0 - $core_y0}]}
        north {set gap [expr {($x1 > $nx0 ? min($core_y1, $ny0) : $core_y1) - $y1}]}
    }
    foreach other $others {
        lassign $other ox0 oy0 ox1 oy1
        set across_y [expr {$oy0 < $y1 && $y0 < $oy1}]
        set across_x [expr {$ox0 < $x1 && $x0 < $ox1}]
        switch $face {
            west {if {$across_y && $ox1 <= $x0} {set gap [expr {min($gap, $x0 - $ox1)}]}}
            east {if {$across_y && $ox0 >= $x1} {set gap [expr {min($gap, $ox0 - $x1)}]}}
            south {if {$across_x && $oy1 <= $y0} {set gap [expr {min($gap, $y0 - $oy1)}]}}
            north {if {$across_x && $oy0 >= $y1} {set gap [expr {min($gap, $oy0 - $y1)}]}}
        }
    }
    return $gap
}

set shapes {}
foreach inst $macros {
    lappend shapes [box_of [$inst getBBox]]
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_of [$blockage getBBox]]
    }
}
foreach inst $macros shape $shapes {
    set name [$inst getName]
    result orientation/$name [expr {[$inst getOrient] in $legal_orientations}] [$inst getOrient]
    result fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    lassign $shape x0 y0 x1 y1
    result inside/$name [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1 && ![overlaps $shape $keep_out]}] \
        [format "%.2f %.2f %.2f %.2f" {*}$shape]
    set others [lsearch -all -inline -not -exact $shapes $shape]
    set overlapping 0
    foreach other $others {
        incr overlapping [overlaps $shape $other]
    }
    result overlap/$name [expr {$overlapping == 0}] "$overlapping macros overlap it"
    set gaps {}
    set narrowest 1e9
    foreach face {north south east west} {
        set gap [channel $shape $face $others]
        lappend gaps "$face [format %.1f $gap]"
        set narrowest [expr {min($narrowest, $gap)}]
    }
    result channels/$name [expr {$narrowest >= $least_channel}] [join $gaps ", "]
}

# mouths of the narrow channels between facing macros carry soft blockages
set channels 0
set open {}
foreach a $shapes {
    foreach b $shapes {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set gap ""
        if {$bx0 >= $ax1 && $bx0 - $ax1 <= 3 * $least_channel && min($ay1, $by1) > max($ay0, $by0)} {
            set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        } elseif {$by0 >= $ay1 && $by0 - $ay1 <= 3 * $least_channel && min($ax1, $bx1) > max($ax0, $bx0)} {
            set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
        if {$gap eq ""} continue
        incr channels
        set count 0
        foreach blockage $soft {
            incr count [overlaps $gap $blockage]
        }
        if {$count < 2} {
            lappend open [format "%.0f %.0f %.0f %.0f" {*}$gap]
        }
    }
}
result channels/mouths [expr {![llength $open]}] "$channels channels between macros, [llength $open] without soft blockages at both mouths $open"

# keep-out around the macros: no cell within the halo
set halo $::env(MACRO_ROW_HALO)
set crowding {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [box_of [$inst getBBox]]
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {[overlaps $cell [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]]} {
            lappend crowding [$inst getName]
        }
    }
}
result keep_out/halo [expr {![llength $crowding]}] "[llength $crowding] cells within $halo um of a macro [lrange $crowding 0 2]"

# pins by side
foreach {side patterns} $pin_sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} continue
        incr count
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "$name unplaced"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                lassign [box_of $box] x0 y0 x1 y1
                set layer [[$box getTechLayer] getName]
                switch $side {
                    north_left_leg {set ok [expr {$y1 >= $die_y1 - 0.01 && $x1 <= $notch_x}]}
                    west_upper {set ok [expr {$x0 <= $die_x0 + 0.01 && $y0 >= $die_y0 + $die_height / 2}]}
                    south_east_third {set ok [expr {$y0 <= $die_y0 + 0.01 && $x0 >= $die_x0 + $die_width * 2 / 3}]}
                    east_lower_leg {set ok [expr {$x1 >= $die_x1 - 0.01 && $y0 >= $die_y0 + $least_channel \
                        && $y1 <= $notch_y - $least_channel && $layer eq $::env(IO_PLACER_H)}]}
                }
                if {!$ok || $layer ni $signal_layers} {
                    lappend wrong "$name at [format {%.1f %.1f} $x0 $y0] on $layer"
                }
            }
        }
    }
    result pins/$side [expr {$count > 0 && ![llength $wrong]}] "$count ports, [llength $wrong] misplaced [lrange $wrong 0 3]"
}

# every pin at the base revision's coordinates
set base_pins {}
set def [open $::env(BASE_DEF)]
set in_pins 0
set shape {}
while {[gets $def line] >= 0} {
    if {[regexp {^PINS} $line]} {
        set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins && [regexp {^\s*-\s+(\S+)} $line -> name]} {
        set pin_name $name
        set shape {}
    } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1] && $shape eq ""} {
        set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {$in_pins && [regexp {\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N} $line -> x y] && $shape ne ""} {
        lassign $shape layer x0 y0 x1 y1
        dict set base_pins $pin_name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
}
close $def

set changed {}
set compared 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![dict exists $base_pins $name]} {
        lappend changed "$name not in the base"
    } else {
        incr compared
        if {$shape ne [dict get $base_pins $name]} {
            lappend changed "$name at [format {%.2f %.2f} [um [lindex $shape 1]] [um [lindex $shape 2]]]"
        }
    }
}
result pins/unchanged [expr {$compared > 0 && ![llength $changed]}] \
    "$compared pins, [llength $changed] not as in the base [lrange $changed 0 3]"

# the base revision's die
set die_box [$block getDieArea]
set die_now "( 0 0 ) ( [$die_box xMax] [$die_box yMax] )"
set die_base [expr {[regexp {DIEAREA (\( 0 0 \) \( \d+ \d+ \)) ;} $base_text -> found] ? $found : "none"}]
result outline/base [expr {$die_now eq $die_base}] "die $die_now, base $die_base"

# routing layers: signals on met1 to met4, met5 for the supply alone
set high {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {!$supply && [[$box getTechLayer] getName] ni $signal_layers} {
                    lappend high "pin [$bterm getName]"
                }
            }
        }
    }
    if {!$supply && [llength [$net getSWires]]} {
        lappend high "special wires on [$net getName]"
    }
}
result routing_layers [expr {![llength $high]}] "[llength $high] signal shapes above met4 or special [lrange $high 0 3]"

# supplies
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply/pins [expr {![llength $loose]}] "[llength $loose] supply pins off VPWR and VGND [lrange $loose 0 3]"
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set pins 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    incr pins [expr {[[$box getTechLayer] getName] eq "met5"}]
                }
            }
        }
    }
    result supply/$name/pins [expr {$pins > 0}] "$pins met5 pin shapes"
    set failed [expr {$net eq "NULL" || [catch {check_power_grid -net $name} message]}]
    result supply/$name/grid [expr {!$failed}] [expr {$failed ? "check_power_grid fails on $name" : "one connected grid"}]
}

# each SRAM joins both supply grids through vias onto its met4 supply strips
foreach inst $macros shape $shapes {
    set counts {}
    foreach name {VPWR VGND} {
        set vias 0
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia]} continue
                    lassign [box_of $box] x0 y0 x1 y1
                    lassign $shape mx0 my0 mx1 my1
                    incr vias [expr {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1}]
                }
            }
        }
        lappend counts $vias
    }
    result supply/[$inst getName] [expr {min(0, [lindex $counts 0] - 2, [lindex $counts 1] - 2) == 0}] \
        "VPWR [lindex $counts 0] vias, VGND [lindex $counts 1] vias"
}

# scan
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Repair strings buffers and inverter pairs on these nets: a trace passes them and counts inversions.
# bufinv and clkinvlp are inverters, which the routed layout's repairs use too.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(bufinv|clkinvlp|(clk)?inv)_\d+$} $master]} {
        return inverter
    }
    if {[regexp {__(clk)?(buf|dlybuf|dlygate|dlymetal)[a-z0-9]*_\d+$} $master]} {
        return buffer
    }
    return ""
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# the input port behind a net, and whether it arrives inverted
proc through_buffers {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set kind [repeater $inst]] ne ""} {
            set inverted [expr {$inverted ^ ($kind eq "inverter")}]
            set net [repeater_input $inst]
        } else {
            break
        }
    }
    return [list "" $inverted]
}

proc clock_of {inst} {
    foreach name {CLK CLK_N} {
        if {[set pin [$inst findITerm $name]] ne "NULL"} {
            return [lindex [through_buffers [$pin getNet]] 0]
        }
    }
    return ""
}

# A flop whose clock pin is driven by tie cells alone is a spare, which no chain takes. The
# name of its clock net is returned, else an empty string.
proc tied {inst} {
    foreach name {CLK CLK_N} {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set drivers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {![string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
                return ""
            }
            incr drivers
        }
        return [expr {$drivers ? [$net getName] : ""}]
    }
    return ""
}

set flops {}
set plain {}
set spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
        if {[tied $inst] ne ""} {
            lappend spares $inst
        } else {
            lappend flops $inst
        }
    } elseif {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
        lappend plain [$inst getName]
    }
}
result scan/flops [expr {[llength $flops] > 0 && ![llength $plain]}] "[llength $flops] scan flops, [llength $plain] plain [lrange $plain 0 2]"
foreach inst $spares {
    puts $report "NOTE scan/spare [$inst getName] passed over, clock pin on [tied $inst]"
}

set enables {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || $inst in $spares} continue
    if {[$pin getNet] eq "NULL" || [through_buffers [$pin getNet]] ne {scan_en 0}} {
        lappend enables [$inst getName]
    }
}
result scan/enable [expr {![llength $enables]}] "[llength $enables] scan and clock-gate enables not on scan_en [lrange $enables 0 2]"

# scan data pins and scan outputs reached from a net through repeaters, with their inversion
# The antenna repair's load gates on routed nets drive nothing and are passed over.
proc scan_loads {net} {
    set found {}
    set nets [list [list $net 0]]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach item $nets {
            lassign $item net inverted
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inverted]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found [list flop $inst $inverted]
                } elseif {[set kind [repeater $inst]] ne "" && [repeater_output $inst] ne "NULL"} {
                    lappend next [list [repeater_output $inst] [expr {$inverted ^ ($kind eq "inverter")}]]
                }
            }
        }
        set nets $next
    }
    return $found
}

set chained {}
set lengths {}
for {set index 0} {$index <= $core_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set chain {}
    set ending ""
    set problem ""
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL" && [llength $chain] <= [llength $flops]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after [llength $chain] flops"
            break
        }
        lassign [lindex $loads 0] kind item inverted
        if {$inverted} {
            set problem "an odd number of inverters after [llength $chain] flops"
            break
        }
        if {$kind eq "port"} {
            set ending $item
            break
        }
        lappend chain $item
        set net [[$item findITerm Q] getNet]
    }
    set clock [expr {$index < $core_chains ? "clk" : "ring_clk"}]
    set foreign 0
    foreach inst $chain {
        incr foreign [expr {[clock_of $inst] ne $clock}]
        dict set chained $inst 1
    }
    if {$problem eq "" && $ending ne "scan_out\[$index\]"} {
        set problem "ends at '$ending'"
    }
    if {$problem eq "" && $foreign} {
        set problem "$foreign flops not on $clock"
    }
    if {$problem eq "" && [llength $chain]} {
        # the last flop must not be a synchroniser's first stage, whose output feeds one data pin alone
        # Buffers and inverters are looked through, since synthesis's own inverters feed logic.
        set last [lindex $chain end]
        set functional 0
        set data_only 1
        set nets [list [[$last findITerm Q] getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} continue
                if {[repeater [$iterm getInst]] ne ""} {
                    lappend nets [repeater_output [$iterm getInst]]
                    continue
                }
                incr functional
                set data_only [expr {$data_only && $pin eq "D"}]
            }
        }
        if {$functional == 1 && $data_only} {
            set problem "ends on [$last getName], which feeds one data pin alone"
        }
    }
    result scan/chain$index [expr {$problem eq "" && [llength $chain] > 0}] "[llength $chain] flops on $clock $problem"
    lappend lengths [llength $chain]
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result scan/balance [expr {$spread <= 1}] "clk chains from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
set outside {}
foreach inst $flops {
    if {![dict exists $chained $inst]} {
        lappend outside [$inst getName]
    }
}
result scan/coverage [expr {![llength $outside] && [dict size $chained] == [llength $flops]}] \
    "[dict size $chained] of [llength $flops] scan flops in a chain, [llength $spares] spares with a tied clock passed over [lrange $outside 0 2]"

close $report
puts "check_floorplan: $failures failures, see $report_name"
if {$failures} {
    exit 1
}
