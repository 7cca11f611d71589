set step $::env(TRACE_STEP)
set corner_names [list $::env(TRACE_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(TRACE_DATABASE)
set_thread_count $::env(NUM_CORES)
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# the compared path: as the model check times it, at the check's port slews, without derates
if {$step eq "path"} {
    set_clock_uncertainty 0 [all_clocks]
    read_spef $::env(TRACE_SPEF)
    set file [open $::env(TRACE_SLEWS)]
    while {[gets $file line] >= 0} {
        lassign $line name edge side slew
        set_input_transition -$edge -$side $slew [get_ports $name]
    }
    close $file
    set port [get_ports $::env(TRACE_PORT)]
    set_output_delay 0 -clock $::env(TRACE_CLOCK) $port
    unset_timing_derate
    report_checks -path_delay max -$::env(TRACE_EDGE)_to $port -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 5
    puts "trace: late derates of the constraints, which the compared figures leave out:"
    foreach line [split [exec cat $::env(TRACE_SDC)] \n] {
        if {[string match "set_timing_derate -late*" $line]} { puts "trace: $line" }
    }
}

# the generator and the timer in one session of a variant, at the models' second clock slew
# and no load beyond the model pin's own
if {$step eq "variant"} {
    set variant $::env(TRACE_VARIANT)
    if {$variant eq "without_derates"} { unset_timing_derate }
    if {$variant in {ideal_clock ideal_clock_with_slew}} { unset_propagated_clock [all_clocks] }
    if {$variant eq "ideal_clock_with_slew"} { set_clock_transition $::env(TRACE_CLOCK_SLEW) [all_clocks] }
    read_spef $::env(TRACE_SPEF)
    write_timing_model -corner $::env(TRACE_CORNER) -library_name trace_$variant -cell_name $::env(TRACE_CELL) \
        $::env(TRACE_MODEL)
    unset_timing_derate
    foreach clock [all_clocks] {
        set_input_transition $::env(TRACE_ROW_SLEW) [get_property $clock sources]
    }
    set_load 0 [all_outputs]
    set result [open $::env(TRACE_RESULT) w]
    set latest 0.0
    set latest_pin ""
    foreach pin [all_registers -clock $::env(TRACE_CLOCK) -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    puts $result "clock_tree latest $latest $latest_pin"
    foreach port [get_ports [all_outputs]] {
        foreach edge {rise fall} {
            puts $result "[get_full_name $port] $edge [get_property $port arrival_max_$edge] [get_property $port arrival_min_$edge]"
        }
    }
    close $result
}
