set corner_names [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/final/$::env(DESIGN_NAME).odb
set_thread_count $::env(NUM_CORES)
set handoff $::env(RESULTS_DIR)/handoff
file mkdir $handoff

# timing model of this corner, on extracted wires
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/$::env(DESIGN_NAME)_$::env(HANDOFF_CORNER).spef
read_spef $handoff/$::env(DESIGN_NAME)_$::env(HANDOFF_CORNER).spef
write_timing_model -corner $::env(HANDOFF_CORNER) -library_name $::env(DESIGN_NAME)_$::env(HANDOFF_CORNER) \
    $handoff/$::env(DESIGN_NAME)_$::env(HANDOFF_CORNER).lib

# abstract and netlist, once
# The notch's routing obstructions keep the block's own router out of it. They are taken off
# in this session only, so that the abstract leaves the notch free on every layer for the top
# level. The technology has no overlap layer, so the free notch is how the L is declared.
if {$::env(HANDOFF_CORNER) eq "tt_025C_1v80"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set notch_x [expr {[$die xMax] - round(($::env(NOTCH_WIDTH_SHARE)) * [$die dx])}]
    set notch_y [expr {[$die yMax] - round(($::env(NOTCH_HEIGHT_SHARE)) * [$die dy])}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $notch_x - 2000 && [$box yMin] >= $notch_y - 2000} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $handoff/$::env(DESIGN_NAME).lef
    write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
        $handoff/$::env(DESIGN_NAME).v
}
