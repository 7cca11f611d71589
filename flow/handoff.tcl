set step $::env(HANDOFF_STEP)
set revision $::env(HANDOFF_REVISION)
set cell $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set logs $views/logs
set_thread_count $::env(NUM_CORES)

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

if {$step in {corner model}} {
    set corner_names [list $::env(HANDOFF_CORNER)]
} else {
    set corner_names {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
}

if {$step ne "readback"} {
    source [file join [file dirname [info script]] corners.tcl]
    read_db $::env(HANDOFF_DATABASE)
    set block [ord::get_db_block]
    set ::clock_tree_built 1
}

# parasitics and func timing model of one corner, from constraints without the driving cell
if {$step eq "corner"} {
    set corner $::env(HANDOFF_CORNER)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    write_spef $views/${revision}_$corner.spef
    read_spef $views/${revision}_$corner.spef
    write_timing_model -corner $corner -library_name ${revision}_$corner -cell_name $cell \
        $views/${revision}_$corner.lib
}

# timing model of another mode, on the parasitics that the corner's session wrote
if {$step eq "model"} {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $views/${revision}_$corner.spef
    write_timing_model -corner $corner -library_name ${revision}_${mode}_$corner -cell_name $cell \
        $views/${revision}_${mode}_$corner.lib
}

# one mode's constraints with the helper procedures resolved on the extracted layout
if {$step eq "mode"} {
    set mode $::env(HANDOFF_MODE)
    foreach corner $corner_names {
        read_spef -corner $corner $views/${revision}_$corner.spef
    }
    read_sdc $::env(HANDOFF_SDC)
    write_sdc $views/${revision}_$mode.sdc

    # The driving cell is written with the first library that holds it, the slow one. It is
    # left to each session's own library, as when the mode's constraints are read.
    set text [read_text $views/${revision}_$mode.sdc]
    regsub -all {(set_driving_cell) -library \S+} $text {\1} text
    write_text $views/${revision}_$mode.sdc $text

    # Loads set after read_spef are timed wrongly until the parasitics are read again.
    foreach corner $corner_names {
        read_spef -corner $corner $views/${revision}_$corner.spef
    }
    set slack [open $logs/${mode}_slack.txt w]
    foreach corner $corner_names {
        puts $slack "$corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]"
    }
    close $slack
}

# abstract and netlist
if {$step eq "abstract"} {
    set die [$block getDieArea]
    set unit [$block getDbUnitsPerMicron]
    set width [$die xMax]
    set height [$die yMax]

    # The notch is the corner that the floorplan's obstructions keep free.
    set notch_x $width
    set notch_y $height
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == $width && [$box yMax] == $height} {
            set notch_x [expr {min($notch_x, [$box xMin])}]
            set notch_y [expr {min($notch_y, [$box yMin])}]
        }
    }
    if {$notch_x == $width || $notch_y == $height} {
        error "handoff: no obstruction marks the notch of [$block getName]"
    }
    puts "handoff: notch from ([expr {double($notch_x) / $unit}], [expr {double($notch_y) / $unit}])"

    # signal pins by layer, none of them in the notch
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[lindex $rect 2] > $notch_x && [lindex $rect 3] > $notch_y} {
                    error "handoff: pin [$bterm getName] lies in the notch"
                }
                dict lappend pins [[$box getTechLayer] getName] $rect
            }
        }
    }

    write_abstract_lef $logs/${revision}_abstract.lef
    set text [read_text $logs/${revision}_abstract.lef]

    # Every routing layer up to met4 is obstructed over the whole L, except a clearance of
    # the layer's spacing round each pin. The L is declared by the free notch, because the
    # technology has no overlap layer. met5 holds only the supply pins.
    set tech [ord::get_db_tech]
    set obstruction "  OBS\n"
    foreach layer_name {li1 met1 met2 met3 met4} {
        set spacing [[$tech findLayer $layer_name] getSpacing]
        set rects [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
        foreach pin [expr {[dict exists $pins $layer_name] ? [dict get $pins $layer_name] : {}}] {
            lassign $pin pin_left pin_bottom pin_right pin_top
            set cut_left [expr {max(0, $pin_left - $spacing)}]
            set cut_bottom [expr {max(0, $pin_bottom - $spacing)}]
            set cut_right [expr {min($width, $pin_right + $spacing)}]
            set cut_top [expr {min($height, $pin_top + $spacing)}]
            set kept {}
            foreach rect $rects {
                lassign $rect left bottom right top
                if {$cut_left >= $right || $cut_right <= $left || $cut_bottom >= $top || $cut_top <= $bottom} {
                    lappend kept $rect
                    continue
                }
                # split across the pin's edge so that the large remainder stays whole
                if {$cut_left <= $left || $cut_right >= $right} {
                    set pieces [list \
                        [list $left $bottom $cut_left $top] \
                        [list $cut_right $bottom $right $top] \
                        [list [expr {max($left, $cut_left)}] $bottom [expr {min($right, $cut_right)}] $cut_bottom] \
                        [list [expr {max($left, $cut_left)}] $cut_top [expr {min($right, $cut_right)}] $top]]
                } else {
                    set pieces [list \
                        [list $left $bottom $right $cut_bottom] \
                        [list $left $cut_top $right $top] \
                        [list $left [expr {max($bottom, $cut_bottom)}] $cut_left [expr {min($top, $cut_top)}]] \
                        [list $cut_right [expr {max($bottom, $cut_bottom)}] $right [expr {min($top, $cut_top)}]]]
                }
                foreach piece $pieces {
                    lassign $piece left bottom right top
                    if {$right > $left && $top > $bottom} {
                        lappend kept $piece
                    }
                }
            }
            set rects $kept
        }
        append obstruction "    LAYER $layer_name ;\n"
        foreach rect $rects {
            append obstruction "      RECT " [join [lmap value $rect {expr {double($value) / $unit}}] " "] " ;\n"
        }
    }
    append obstruction "  END\n"

    set macro [$block getName]
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]
        && ![regsub "\nEND $macro\n" $text "\n${obstruction}END $macro\n" text]} {
        error "handoff: no place for the obstructions in the abstract of $macro"
    }
    if {$macro ne $cell} {
        regsub -all "(MACRO|FOREIGN|END) $macro\\M" $text "\\1 $cell" text
    }
    write_text $views/$revision.lef $text

    write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/$revision.v
    if {$macro ne $cell} {
        set text [read_text $views/$revision.v]
        regsub "\nmodule $macro\\M" $text "\nmodule $cell" text
        write_text $views/$revision.v $text
    }
}

# read-back of a written SDC with the views and the cell libraries alone
if {$step eq "readback"} {
    set mode $::env(HANDOFF_MODE)
    if {[regexp -line {^\s*source\M.*|^.*(at_mean_arrival|mean_clock_arrival).*} [read_text $views/${revision}_$mode.sdc] line]} {
        error "handoff: ${revision}_$mode.sdc needs more than the views: $line"
    }
    define_corners {*}$corner_names
    foreach corner $corner_names lib [list $::env(SLOW_LIB_FILES) $::env(TYPICAL_LIB_FILES) $::env(FAST_LIB_FILES)] {
        read_liberty -corner $corner $lib
        read_liberty -corner $corner $::env(HANDOFF_SRAM_LIB)
    }
    read_verilog $views/$revision.v
    link_design $cell
    read_sdc $views/${revision}_$mode.sdc
    foreach corner $corner_names {
        read_spef -corner $corner $views/${revision}_$corner.spef
    }

    # the same slack as on the layout, to the picosecond, at every corner
    set layout [split [string trim [read_text $logs/${mode}_slack.txt]] \n]
    set failures [expr {[llength $corner_names] - [llength $layout]}]
    foreach line $layout {
        lassign $line corner setup hold
        set read_setup [worst_slack -max -scene $corner]
        set read_hold [worst_slack -min -scene $corner]
        puts [format "%s %s setup %.4f (layout %.4f) hold %.4f (layout %.4f)" $mode $corner $read_setup $setup $read_hold $hold]
        if {abs($read_setup - $setup) > 0.001 || abs($read_hold - $hold) > 0.001} {
            incr failures
        }
    }
    if {$failures} {
        error "handoff: ${revision}_$mode.sdc reads back with other slack than the layout's at $failures corners"
    }
}
