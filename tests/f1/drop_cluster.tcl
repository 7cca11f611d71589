read_db $::env(SPARE_LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

set clusters {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d\d)_\w+$} $name -> index]} {
        dict lappend clusters $index [centre $inst]
    } elseif {[regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlrt)} [[$inst getMaster] getName]]} {
        lappend registers [list $name {*}[centre $inst]]
    }
}
if {[dict size $clusters] < 2} {
    error "drop_cluster: [dict size $clusters] spare clusters in $::env(SPARE_LAYOUT)"
}

# Each register leans on its nearest cluster and, once that one is gone, on the next. The
# cluster taken out is the one that leaves a register farthest out.
set worst {}
foreach register $registers {
    lassign $register name x y
    set first {1e12 -}
    set second {1e12 -}
    dict for {index places} $clusters {
        set best 1e12
        foreach place $places {
            lassign $place sx sy
            set best [expr {min($best, abs($x - $sx) + abs($y - $sy))}]
        }
        if {$best < [lindex $first 0]} {
            set second $first
            set first [list $best $index]
        } elseif {$best < [lindex $second 0]} {
            set second [list $best $index]
        }
    }
    set index [lindex $first 1]
    if {![dict exists $worst $index] || [lindex $second 0] > [lindex [dict get $worst $index] 0]} {
        dict set worst $index [list [lindex $second 0] $name]
    }
}
set chosen ""
set reach 0.0
dict for {index entry} $worst {
    if {[lindex $entry 0] > $reach} {
        set reach [lindex $entry 0]
        set chosen $index
    }
}
if {$reach <= 250.0} {
    error "drop_cluster: no single cluster leaves a register beyond 250 um"
}

foreach inst [$block getInsts] {
    if {[string match spare_${chosen}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
set net [$block findNet spare_${chosen}_low]
if {$net ne "NULL"} {
    odb::dbNet_destroy $net
}
write_db $::env(DROPPED_LAYOUT)
puts "drop_cluster: cluster $chosen taken out, [lindex [dict get $worst $chosen] 1] is then [format %.1f $reach] um from a spare cell"
