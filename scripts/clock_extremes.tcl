set corner_names [list $::env(EXTREMES_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_def $::env(CHECK_DEF)
read_sdc $::env(EXTREMES_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $::env(EXTREMES_SPEF)

# path of a clock pin back to the port, one cell a step
proc clock_path {pin} {
    set steps {}
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        lappend steps "[get_full_name $cell] ([string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]) [format %.3f [get_property $driver arrival_max_rise]]"
        set pin [get_pins -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
        if {$pin eq ""} break
    }
    lreverse $steps
}

set count $::env(EXTREMES_COUNT)
set report [open $::env(EXTREMES_REPORT) w]
puts $report "[file tail $::env(CHECK_DEF)], clk at $::env(EXTREMES_CORNER), extracted wires, late rising arrival"
set sinks {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    lappend sinks [list $pin [get_property $pin arrival_max_rise]]
}
set sorted [lsort -real -index 1 $sinks]
foreach {title list} [list earliest [lrange $sorted 0 [expr {$count - 1}]] latest [lreverse [lrange $sorted end-[expr {$count - 1}] end]]] {
    puts $report ""
    puts $report "$title $count sinks"
    foreach entry $list {
        lassign $entry pin time
        puts $report [format "%8.3f %s" $time [get_full_name $pin]]
        puts $report "         [join [clock_path $pin] { > }]"
    }
}
close $report
