read_db $::env(GATE_LAYOUT)
set block [ord::get_db_block]

# the first clock gate on a hub's net goes behind the first leaf of another branch
set gate ""
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_hub* [[$iterm getInst] getName]]} {
            set gate $inst
        }
    }
    if {$gate ne ""} break
}
if {$gate eq ""} {
    error "gate_behind_leaf: no clock gate on a hub's net"
}
set leaf ""
foreach inst [$block getInsts] {
    if {![string match clock_leaf* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_tap* [[$iterm getInst] getName]]} {
            set leaf $inst
        }
    }
    if {$leaf ne ""} break
}
if {$leaf eq ""} {
    error "gate_behind_leaf: no leaf under a tap"
}
set pin [$gate findITerm CLK]
$gate setDoNotTouch 0
$pin disconnect
$pin connect [[$leaf getFirstOutput] getNet]
puts "gate_behind_leaf: [$gate getName] moved behind [$leaf getName]"

# The wires no longer match the connections, so the check estimates them from the placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(GATE_DEF)
