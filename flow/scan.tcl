source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

read_db $::env(RESULTS_DIR)/floorplan.odb

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# flip-flops to scan flip-flops
# The instance keeps its name and nets. Scan data stays open until the chains are stitched after placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__e?df} [$master getName]]} continue
    set twin [scan_master [$master getName]]
    if {$twin eq ""} {
        lappend missing "[$inst getName] ([$master getName])"
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    incr swapped
}
if {[llength $missing]} {
    error "scan: no scan twin for [llength $missing] flip-flops, such as [lrange $missing 0 4]"
}

# clock gates take their test enable from scan_en
set gates 0
set rewired 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne $scan_en} {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $scan_en
        incr rewired
    }
}

set report [open $::env(REPORTS_DIR)/scan.txt w]
puts $report "scan_flops $swapped"
puts $report "clock_gates $gates"
puts $report "clock_gates_rewired $rewired"
close $report
puts "scan: $swapped flip-flops replaced, $gates clock gates ($rewired rewired to scan_en)"

write_db $::env(RESULTS_DIR)/scan.odb
write_def $::env(RESULTS_DIR)/scan.def
