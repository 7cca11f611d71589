set corner_names {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(RESULTS_DIR)/route.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# decap in every gap of three sites or more, filler in the rest
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

# supplies of every cell
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$iterm getName]
        }
    }
}
if {[llength $loose]} {
    error "finish: [llength $loose] supply pins left open, such as [lrange $loose 0 4]"
}

# router checks on the filled layout
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/final_antenna.rpt

# Extraction drops the router's patches, so the database and DEF are written first.
set final $::env(RESULTS_DIR)/final
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $::env(DESIGN_NAME)}]
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
    $final/$level.v

# timing on extracted wires, functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$level.spef
read_spef $final/$level.spef

set report $::env(REPORTS_DIR)/final_timing.rpt
set summary [open $report w]
foreach corner [sta::scenes] {
    set name [$corner name]
    puts $summary "$name wns_ns [format %.3f [expr {min(0.0, [worst_slack -max -scene $name])}]] tns_ns [format %.3f [total_negative_slack -max -scene $name]] worst_setup_ns [format %.3f [worst_slack -max -scene $name]] worst_hold_ns [format %.3f [worst_slack -min -scene $name]]"
}
close $summary
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $report
report_design_area >> $report
