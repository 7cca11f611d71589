export DESIGN_NAME = trencher_vr

# kit
KIT = $(PDK_ROOT)/sky130A/libs.ref
export TECH_LEF = $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export SC_LEF = $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
export LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_LIB = $(KIT)/sky130_sram_macros/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib
SRAM_KIT_LEF = $(KIT)/sky130_sram_macros/lef/$(SRAM_MACRO).lef
export SET_RC_TCL = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# synthesis
export UNITS = slice_loader skip_engine resampler classifier compositor line_buffer warp frame_writer ring_node
export DONT_USE_CELLS = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
# scan flops come from the scan stage, and enable flops have no cheap scan twin
export SYNTH_DONT_USE = $(DONT_USE_CELLS) sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
SYNTH_SETTINGS = $(UNITS) $(SYNTH_DONT_USE)

# floorplan
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.7636
export CORE_MARGIN = 10
export NOTCH_WIDTH_SHARE = 0.3333
export NOTCH_HEIGHT_SHARE = 0.5
export MACRO_CHANNEL = 60
export MACRO_ROW_HALO = 5
export PLACE_SITE = unithd
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14
export IO_PLACER_H = met3
export IO_PLACER_V = met2
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(NOTCH_WIDTH_SHARE) $(NOTCH_HEIGHT_SHARE) \
    $(MACRO_CHANNEL) $(MACRO_ROW_HALO) $(PLACE_SITE) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(IO_PLACER_H) $(IO_PLACER_V)

# power grid
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 40
export PDN_MET5_WIDTH = 3.2
export PDN_MET5_PITCH = 60
PDN_SETTINGS = $(PDN_MET4_WIDTH) $(PDN_MET4_PITCH) $(PDN_MET5_WIDTH) $(PDN_MET5_PITCH)

# placement
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES = 0
export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_4
export SCAN_BAND = 40
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
PLACE_SETTINGS = $(PLACE_DENSITY) $(CELL_PAD_IN_SITES) $(PORT_BUFFER_CELL) $(SCAN_BAND) $(DONT_USE_CELLS) \
    $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
