# the wide derivative: the function of trencher_vr_p1 for rows of 512 samples and scanlines of
# 1,024 pixels, on 2 KB SRAMs in trencher_vr's outline, notch, pins and grid
W1_BUILD = build/trencher_vr_w1
DESIGN_JSON = trencher_vr_w1/design.json
# The derivative's constraints are the base's with the 10% SRAM derate on both masters.
CONSTRAINTS = trencher_vr_w1/

# The chosen floorplan builds where sign-off's configuration reads it, and another candidate in a
# folder of its own: synthesis to the stitched placement in the placed folder, and the spare stage
# writes the placement that the clock tree reads.
W1_CANDIDATE ?= spread
export W1_CANDIDATE
ifeq ($(W1_CANDIDATE),spread)
W1_CANDIDATE_BUILD = $(W1_BUILD)
else
W1_CANDIDATE_BUILD = $(W1_BUILD)/$(W1_CANDIDATE)
endif
W1_PLACED = $(W1_CANDIDATE_BUILD)/placed
ifeq ($(W1_PART),placed)
BUILD = $(W1_PLACED)
else
BUILD = $(W1_CANDIDATE_BUILD)
endif
OWN_PLACE_RULE = 1

# SRAM masters
# The voxel banks and line SRAMs take the 2 KB macro and the classification table the 1 KB one.
# The base's views rule makes one master's views, so the view lists stay empty while the base's
# rules are read and are set in w1.mk, whose own rule makes both masters' views.
W1_SRAM_KIT = $(KIT)/sky130_sram_macros
export W1_LINE_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
export W1_TABLE_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_MACRO = $(W1_LINE_MACRO) $(W1_TABLE_MACRO)
SRAM_GDS = $(foreach macro,$(SRAM_MACRO),$(W1_SRAM_KIT)/gds/$(macro).gds)
W1_VIEWS = $(W1_BUILD)/views
override ADDITIONAL_LIBS =
override ADDITIONAL_LEFS =

# floorplan
# Die, notch and pins come from trencher_vr's final DEF, which this level only reads.
FLOORPLAN_SCRIPT = trencher_vr_w1/floorplan.tcl
export OUTLINE_DEF = build/trencher_vr/final/trencher_vr.def
export CORE_UTILIZATION = 66
# The narrowest channel that a met4 strap of each supply net crosses with the base grid's 40 um
# pitch and 5 um halos.
export MACRO_CHANNEL = 52
# Channels of the west part, from the west core edge: beside the first column, between the
# columns, and between the second column and the notch's core edge; they share 489.7 um. The
# column under the notch stands W1_NOTCH_GAP east of the notch's core edge.
export W1_WEST_CHANNEL = 60
export W1_MIDDLE_CHANNEL = 250
export W1_NOTCH_GAP = 130
# Channels of the rows, from the south core edge: under the first row (write faces), between the
# first and second rows (read faces), between the second and third rows, and between the third
# row and the voxel banks; the north strip under the pins takes the rest of the 462.6 um.
export W1_SOUTH_CHANNEL = 60
export W1_READ_CHANNEL = 100
export W1_SECOND_CHANNEL = 120
export W1_THIRD_CHANNEL = 110
# The spread lines' read channel carried little at the first global route, while the channel
# under the table and the middle channel beside the skip engine overflowed: the read channel
# gave 40 um to the channel under the table, and the table stands against the notch, which
# leaves the 203 um by which it is narrower than a column to the field west of it (run w1-1).
# With the skip engine's gates split and the tree built, the read channel under u_line1_even
# held three quarters of the overflow at placement, so it takes 30 um back from the north
# strip (run w1-2).
# The columns candidate keeps the rows it was compared with.
ifeq ($(W1_CANDIDATE),columns)
export W1_READ_CHANNEL = 110
export W1_SECOND_CHANNEL = 80
endif
# The two-level skip engine spread over the whole field east of a table against the notch, with
# 7 ns of buffers on its shift select and 19,840 tracks over the full capacity; with the table at
# the east edge of the west column the field is bounded by the middle channel and the notch, and
# the engine stays in it (run w1-1).
export W1_TABLE_SIDE = west
export W1_TABLE_NOTCH_GAP = 60
# Partial blockages at the macro corners, square, at this share of density.
export W1_CORNER_SIZE = 40
export W1_CORNER_DENSITY = 50
FLOORPLAN_INPUTS = $(OUTLINE_DEF)
FLOORPLAN_SETTINGS = $(W1_CANDIDATE) $(CORE_UTILIZATION) $(CORE_MARGIN) $(MACRO_CHANNEL) $(MACRO_ROW_HALO) \
    $(W1_WEST_CHANNEL) $(W1_MIDDLE_CHANNEL) $(W1_NOTCH_GAP) $(W1_SOUTH_CHANNEL) $(W1_READ_CHANNEL) \
    $(W1_SECOND_CHANNEL) $(W1_THIRD_CHANNEL) $(W1_TABLE_NOTCH_GAP) $(W1_TABLE_SIDE) $(W1_CORNER_SIZE) $(W1_CORNER_DENSITY) $(SRAM_MACRO) \
    $(PLACE_SITE) $(TAP_CELL_NAME) $(TAP_DISTANCE)

# placement
# trencher_vr_a1's density at its 65%, which kept the logic out of the narrow channels.
export PLACE_DENSITY = 0.65

# equivalence
# The base's job reads one SRAM view; the derivative's reads each of the list.
EQUIVALENCE = $(EQUIVALENCE_MASTERS)

# spare stage
# trencher_vr_a1's repeater span on the port buffer nets.
export A1_REPEATER_SPAN = 1000

# checks of the layout
export PIN_REVISION = w1
export BASE_DEF = $(OUTLINE_DEF)

# clock tree
# trencher_vr_p1's tree, with the clock gates on hubs of their own, up to eight gates within a
# tap's span to a hub, and the gate hubs on roots of their own, up to 20 to a root; gate buffers
# group their leaves within a tap's span too. trencher_vr_p1's power recovery after setup repair
# is left out: on the chosen floorplan it sized no cell down (run w1-2).
CTS_SCRIPT = trencher_vr_w1/cts.tcl
export CTS_GATE_HUB_SIZE = 8
export CTS_GATE_HUB_SPAN = 400
export CTS_GATE_ROOT_SIZE = 20
CTS_INPUTS = trencher_vr_p1/recovery.tcl
CTS_SETTINGS += $(CTS_GATE_HUB_SIZE) $(CTS_GATE_HUB_SPAN) $(CTS_GATE_ROOT_SIZE)

# routing
# Detailed routing starts only from a global route within the adjusted capacity, and hold is
# repaired at every corner on those routes. The port cells are held through repair. trencher_vr_p1's
# relief rounds are left out: on the derivative they moved the crowding about (657, 550 and 610
# gcells over the adjusted capacity, run w1-2).
ROUTE_SCRIPT = trencher_vr_w1/route.tcl
ROUTE_INPUTS = trencher_vr_p1/recovery.tcl
