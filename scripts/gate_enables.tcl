set corner_names {ss_100C_1v60}
source [file join [file dirname [info script]] .. flow corners.tcl]
read_def $::env(CHECK_DEF)
read_sdc $::env(ENABLES_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $::env(ENABLES_SPEF)

# setup slack of each clock gate's enable at ss, with the arrival at the gate's clock pin
set report [open $::env(ENABLES_REPORT) w]
puts $report "[file tail $::env(CHECK_DEF)], clock gate enables at ss_100C_1v60, extracted wires"
puts $report [format "%-72s %10s %10s" gate slack_ns clock_ns]
set rows {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set path [find_timing_paths -to $pin -path_delay max]
    if {$path eq ""} {
        error "gate_enables: no timed path to [get_full_name $pin]"
    }
    lappend rows [list [get_full_name $gate] [get_property [lindex $path 0] slack] [get_property $clock arrival_max_rise]]
}
foreach row [lsort -real -index 1 $rows] {
    puts $report [format "%-72s %10.3f %10.3f" {*}$row]
}
close $report
