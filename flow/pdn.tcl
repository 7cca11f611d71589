source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(RESULTS_DIR)/scan.odb

# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid, with the met5 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) -pitch $::env(PDN_MET4_PITCH) \
    -offset [expr {$::env(PDN_MET4_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
    -offset [expr {$::env(PDN_MET5_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: met5 straps cross their met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACRO) \
    -orient {R0 MX MY R180} -halo $::env(MACRO_ROW_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
