set top $::env(DESIGN_NAME)
set out $::env(DUTY_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(SYNTH_DONT_USE) [lindex $::env(LIB_FILES) 0]
read_liberty $::env(ADDITIONAL_LIBS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ADDITIONAL_LEFS)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc $::env(DUTY_SDC)

set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits $::env(DUTY_MIN_BITS)

synthesize
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
write_netlist -flat -paths $out/duty.v
write_register_record -flat $out/registers.tsv
