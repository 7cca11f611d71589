export DESIGN_NAME = trencher_vr

# kit
KIT = $(PDK_ROOT)/sky130A/libs.ref
# The flow platform's technology and cell LEF are the ones sign-off reads. The kit's own
# technology LEF carries other antenna rules, and a layout repaired against it failed
# sign-off's antenna check on six long met4 nets.
export TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_LIB = $(KIT)/sky130_sram_macros/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib
SRAM_KIT_LEF = $(KIT)/sky130_sram_macros/lef/$(SRAM_MACRO).lef
SC_GDS = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(KIT)/sky130_sram_macros/gds/$(SRAM_MACRO).gds
KLAYOUT_TECH = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KLAYOUT_LAYERS = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
export SET_RC_TCL = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
export RCX_RULES = $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# corners
export SLOW_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export TYPICAL_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB_FILES = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CORNER_FILES = $(SLOW_LIB_FILES) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES)

# synthesis
export UNITS = slice_loader skip_engine resampler classifier compositor line_buffer warp frame_writer ring_node
# The zero-drive cells (and2_0, o21ai_0 and the like) broke npc.2 beside decap and other
# cells in the first GDS, so no step uses them.
export DONT_USE_CELLS = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*_0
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

# clock tree and timing repair
# The builder makes the tree of ring_clk. The tree of clk is the flow's own: leaves over at most
# CTS_CLUSTER_SIZE registers, taps over CTS_TAP_SIZE leaves, branches over CTS_BRANCH_SIZE taps
# and hubs over CTS_HUB_SIZE branches, each group within its span in microns.
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 100
export CTS_SINK_SLEW = 0.3
export CTS_MAX_SKEW = 0.3
export CTS_TREE_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_BUFFERS = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
export CTS_TAP_SIZE = 10
export CTS_TAP_SPAN = 400
export CTS_BRANCH_SIZE = 8
export CTS_BRANCH_SPAN = 1500
export CTS_HUB_SIZE = 12
export CTS_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CTS_PAD_BUFFER = sky130_fd_sc_hd__clkbuf_2
export CTS_PAD_DELAY = 0.3
export CTS_BALANCE_STEP = 0.1
# at the slow corner, for sign-off's 150 ps at typical
export CTS_LEAF_SLEW = 0.18
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
CTS_SETTINGS = $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_SINK_SLEW) $(CTS_MAX_SKEW) \
    $(CTS_TREE_BUFFER) $(CTS_LEAF_BUFFERS) $(CTS_TAP_SIZE) $(CTS_TAP_SPAN) $(CTS_BRANCH_SIZE) $(CTS_BRANCH_SPAN) $(CTS_HUB_SIZE) \
    $(CTS_GATE_CELL) $(CTS_PAD_BUFFER) $(CTS_PAD_DELAY) $(CTS_BALANCE_STEP) $(CTS_LEAF_SLEW) \
    $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# routing
export ROUTING_LAYER_ADJUSTMENTS = met1 0.2 met2 0.2 met3 0.1 met4 0.1
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export DETAILED_ROUTE_END_ITERATION = 64
export DETAILED_ANTENNA_MARGIN = 30
ROUTE_SETTINGS = $(ROUTING_LAYER_ADJUSTMENTS) $(DIODE_CELL) $(DETAILED_ROUTE_END_ITERATION) $(DETAILED_ANTENNA_MARGIN) $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
    $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(DONT_USE_CELLS)

# filler and decap
export DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
export FILL_CELLS = sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
FINISH_SETTINGS = $(DECAP_CELLS) $(FILL_CELLS) $(TAP_CELL_NAME)
