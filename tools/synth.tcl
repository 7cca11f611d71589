set top $::env(DESIGN_NAME)
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $out $reports

set_thread_count $::env(THREADS)

# libraries: slow corner first, the SRAM last
read_liberty -dont_use $::env(SYNTH_DONT_USE) [lindex $::env(LIB_FILES) 0]
read_liberty $::env(ADDITIONAL_LIBS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ADDITIONAL_LEFS)

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

read_rtl -top $top {*}$::env(RTL_FILES)

# units stay apart in the names, so cells can be counted per unit
set_keep_hierarchy -across {*}$::env(UNITS)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# the instantiated clock gates stay, an always-enabled one too
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/synth_stages
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
write_netlist -flat -paths $out/synth.v

# cells per unit, from the instance names of the flat netlist
set area_of {}
foreach lib_cell [get_lib_cells *] {
    dict set area_of [get_name $lib_cell] [get_property $lib_cell area]
}
set count {}
set area {}
set netlist [open $out/synth.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    if {![dict exists $area_of $master]} continue
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name || ![string match u_* $unit]} {
        set unit top
    }
    if {![dict exists $count $unit]} {
        dict set count $unit 0
        dict set area $unit 0.0
    }
    dict incr count $unit
    dict set area $unit [expr {[dict get $area $unit] + [dict get $area_of $master]}]
}
close $netlist

set report [open $reports/synth_units.txt w]
puts $report [format "%-16s %8s %12s" instance cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-16s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
    incr total_cells [dict get $count $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-16s %8d %12.1f" total $total_cells $total_area]
close $report
