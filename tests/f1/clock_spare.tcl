read_db $::env(SPARE_LAYOUT)
set block [ord::get_db_block]

# the port behind a clock net, through the tree's buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the first cluster's flop, or the one named
set name [expr {[info exists ::env(SPARE_FLOP)] ? $::env(SPARE_FLOP) : ""}]
if {$name eq ""} {
    set names [lsort [lmap inst [$block getInsts] {
        expr {[regexp {^spare_\d\d_dff$} [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set name [lindex $names 0]
}
set spare [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
if {$spare eq "NULL"} {
    error "clock_spare: no spare flop in $::env(SPARE_LAYOUT)"
}
set clock_pin [$spare findITerm CLK]
set tie_net [$clock_pin getNet]
if {$tie_net eq "NULL" || ![string match spare_*_low [$tie_net getName]]} {
    error "clock_spare: $name has its clock pin on [expr {$tie_net eq "NULL" ? "no net" : [$tie_net getName]}]"
}

# nearest register of clk
lassign [centre $spare] x y
set best 1e18
set nearest ""
foreach inst [$block getInsts] {
    if {$inst eq $spare || ![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lassign [centre $inst] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best && [clock_root [$pin getNet]] eq "clk"} {
        set best $distance
        set nearest $inst
    }
}
if {$nearest eq ""} {
    error "clock_spare: no register of clk"
}
set leaf [[$nearest findITerm CLK] getNet]

$clock_pin disconnect
$clock_pin connect $leaf

# Extraction refuses a net whose metal touches another net's pin or misses one of its own,
# so both nets are routed again.
foreach net [list $tie_net $leaf] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc [file rootname $::env(CLOCKED_DEF)]_drc.rpt

write_def $::env(CLOCKED_DEF)
write_verilog -remove_cells [concat $::env(DECAP_CELLS) $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(CLOCKED_NETLIST)
puts "clock_spare: $name/CLK moved from [$tie_net getName] to [$leaf getName], the clock net of [$nearest getName]\
    [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um away"
