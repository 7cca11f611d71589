set step $::env(CHECK_STEP)
set corner_names [list $::env(CHECK_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(CHECK_DATABASE)
set_thread_count $::env(NUM_CORES)

set ports {}
set file [open $::env(CHECK_PORTS)]
while {[gets $file line] >= 0} {
    lassign $line name clock direction
    dict set ports $name [list $clock $direction]
}
close $file

# In the arcs step the budgets count from the clock pin, because the helper procedures
# give no reference pin while the tree is not marked as built.
read_sdc $::env(CHECK_SDC)
if {$step eq "arcs"} {
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
}
read_spef $::env(CHECK_SPEF)
set result [open $::env(CHECK_RESULT) w]

# slews at the ports from the constraints' own drivers and loads
if {$step eq "slews"} {
    set clocks [lsort -unique [lmap {name entry} $ports {lindex $entry 0}]]
    foreach name [concat $clocks [dict keys $ports]] {
        set port [get_ports $name]
        if {[get_property $port direction] ne "input"} continue
        foreach edge {rise fall} {
            foreach side {max min} {
                puts $result "$name $edge $side [get_property $port slew_${side}_$edge]"
            }
        }
    }
}

# Each figure is the worst path's, in ns from the clock edge at the clock pin, with the
# capturing edge of an input's register. A port without a path is written as none.
proc measure {name kind edge side} {
    set direction [expr {$kind in {setup hold} ? "from" : "to"}]
    if {[catch {find_timing_paths -${edge}_$direction [get_ports $name] -path_delay $side} path] || [llength $path] != 1} {
        return "$name $kind $edge none -"
    }
    if {$kind in {setup hold}} {
        set capture [expr {[[$path target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        return [format "%s %s %s %.6f %s" $name $kind $edge [expr {([$path target_clk_time] - [$path slack]) * 1e9}] $capture]
    }
    if {[get_property [get_property $path startpoint] is_port]} {
        return "$name $kind $edge none -"
    }
    format "%s %s %s %.6f -" $name $kind $edge [expr {[$path data_arrival_time] * 1e9}]
}

# port arcs at those slews, without the drivers
if {$step eq "arcs"} {
    set file [open $::env(CHECK_SLEWS)]
    while {[gets $file line] >= 0} {
        lassign $line name edge side slew
        set_input_transition -$edge -$side $slew [get_ports $name]
    }
    close $file

    dict for {name entry} $ports {
        lassign $entry clock direction
        if {$direction in {input held}} {
            set_input_delay 0 -clock $clock [get_ports $name]
        } else {
            set_output_delay 0 -clock $clock [get_ports $name]
        }
    }

    # checks at the inputs with the mode's derates
    dict for {name entry} $ports {
        if {[lindex $entry 1] ne "input"} continue
        foreach edge {rise fall} {
            puts $result [measure $name setup $edge max]
            puts $result [measure $name hold $edge min]
        }
    }

    # clock to output without derates, which the top level puts on the model's delays
    unset_timing_derate
    dict for {name entry} $ports {
        if {[lindex $entry 1] ne "output"} continue
        foreach edge {rise fall} {
            puts $result [measure $name late $edge max]
            puts $result [measure $name early $edge min]
        }
    }

    # inputs that the constraints hold, counted by the paths they start
    dict for {name entry} $ports {
        if {[lindex $entry 1] ne "held"} continue
        foreach edge {rise fall} {
            puts $result "$name held $edge [llength [find_timing_paths -${edge}_from [get_ports $name] -path_delay min_max]]"
        }
    }
}
close $result
