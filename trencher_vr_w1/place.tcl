source [file join flow libraries.tcl]

read_db $::env(RESULTS_DIR)/pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# registers at the SRAM pins
source [file join trencher_vr_w1 sram_registers.tcl]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The corner blockages have shaped the density of global placement. The legaliser would take them
# as hard and fail on the taps beneath them, so they go before it.
set corners 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr corners
    }
}
puts "place: $corners corner blockages removed after global placement"

# scan chains by location
source [file join flow scan_chains.tcl]

# port buffers
# The test inputs are under case analysis, which buffer_ports passes over, so they get theirs by hand.
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# slew, capacitance and fanout, scan_en's tree included
estimate_parasitics -placement
repair_design -case_ports

# legal placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v
