set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
set core [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc is_flop {inst} {
    regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]
}

# flops that drive an SRAM input, or capture an SRAM output, with the pins they serve
set served {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni $::env(SRAM_MACRO)} continue
    foreach iterm [$sram getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [string match clk* [$mterm getName]]} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $sram || ![is_flop $inst]} continue
            set pin [[$other getMTerm] getName]
            if {([$mterm getIoType] eq "INPUT" && $pin eq "Q") || ([$mterm getIoType] eq "OUTPUT" && $pin eq "D")} {
                dict lappend served $inst [list $sram $iterm]
            }
        }
    }
}

# Each flop that serves one SRAM starts at its pin, just outside the halo, and stays there through
# global placement, so that no long wire and no repair buffer comes between them.
set held {}
dict for {inst pins} $served {
    set srams {}
    foreach item $pins {
        dict set srams [lindex $item 0] 1
    }
    if {[dict size $srams] != 1} continue
    lassign [lindex $pins 0] sram iterm
    set macro [$sram getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set gaps [list \
        west [expr {$x - [$macro xMin]}] east [expr {[$macro xMax] - $x}] \
        south [expr {$y - [$macro yMin]}] north [expr {[$macro yMax] - $y}]]
    set face [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    switch $face {
        west {set x [expr {[$macro xMin] - $halo - $width}]}
        east {set x [expr {[$macro xMax] + $halo}]}
        south {set y [expr {[$macro yMin] - $halo - $row_height}]}
        north {set y [expr {[$macro yMax] + $halo}]}
        default {}
    }
    if {$face in {north south}} {
        set x [expr {$x - $width / 2}]
    }
    set rows [expr {$face eq "north" ? ceil(($y - [$core yMin]) / double($row_height)) : floor(($y - [$core yMin]) / double($row_height))}]
    set y [expr {[$core yMin] + int($rows) * $row_height}]
    set x [expr {[$core xMin] + int(round(($x - [$core xMin]) / double($site_width))) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "sram registers: [llength $held] flops held at their SRAM pins, [expr {[dict size $served] - [llength $held]}] serve several SRAMs"
