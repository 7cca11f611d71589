# trencher_vr_a1's floorplan script on trencher_vr_a1's die
# The script sizes the die from the netlist's area at 65%. The revision's netlist is smaller,
# and would narrow the die below the 52 um channel beside the voxel banks, so the die and core
# that the script asks for are replaced by those of trencher_vr_a1's floorplan.
set outline [open $::env(P1_OUTLINE_DEF)]
set text [read $outline]
close $outline
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> outline_dbu]
    || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> outline_width outline_height]} {
    error "floorplan: no die area in $::env(P1_OUTLINE_DEF)"
}
set a1_die_width [expr {$outline_width / double($outline_dbu)}]
set a1_die_height [expr {$outline_height / double($outline_dbu)}]

rename initialize_floorplan initialize_floorplan_at
proc initialize_floorplan {args} {
    global die_width die_height die_area margin
    puts "floorplan: die of trencher_vr_a1, [format %.2f $::a1_die_width] x [format %.2f $::a1_die_height] um,\
        in place of [format %.2f $die_width] x [format %.2f $die_height] um"
    set die_width $::a1_die_width
    set die_height $::a1_die_height
    set die_area [expr {$die_width * $die_height}]
    initialize_floorplan_at -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
}

source [file join trencher_vr_a1 floorplan.tcl]
