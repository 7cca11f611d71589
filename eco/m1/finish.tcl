set corner_names {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
source [file join [file dirname [info script]] .. .. flow corners.tcl]

read_def $::env(RESULTS_DIR)/route.def
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# no cell is added, so every supply pin keeps its net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$iterm getName]
        }
    }
}
if {[llength $loose]} {
    error "m1 finish: [llength $loose] supply pins left open, such as [lrange $loose 0 4]"
}

# router checks on the whole layout
drt::check_drc -output_file $::env(REPORTS_DIR)/m1_final_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/m1_final_antenna.rpt

# a DEF carries no dont_touch: the spare gates get it back as the start had it
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_dff [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set final $::env(RESULTS_DIR)/final
file mkdir $final
set name $final/$::env(M1_NAME)
write_db $name.odb
write_def $name.def
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $name.v

# timing on extracted wires, functional mode
set ::clock_tree_built 1
read_sdc $::env(M1_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $name.spef
read_spef $name.spef

set report $::env(REPORTS_DIR)/m1_final_timing.rpt
set summary [open $report w]
foreach corner [sta::scenes] {
    set scene [$corner name]
    puts $summary "$scene wns_ns [format %.3f [expr {min(0.0, [worst_slack -max -scene $scene])}]] tns_ns [format %.3f [total_negative_slack -max -scene $scene]] worst_setup_ns [format %.3f [worst_slack -max -scene $scene]] worst_hold_ns [format %.3f [worst_slack -min -scene $scene]]"
}
close $summary
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report
