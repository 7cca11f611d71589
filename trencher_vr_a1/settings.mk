# the area derivative: the function of trencher_vr_m1, from the m1-patched copy of the RTL with
# the base's synthesis settings and constraints, on an L of its own with trencher_vr's notch
A1_BUILD = build/trencher_vr_a1
# Synthesis, floorplan, scan, grid and placement build in a folder of their own, and the spare
# stage writes the placement that the clock tree reads.
A1_PLACED = $(A1_BUILD)/placed
ifeq ($(A1_PART),placed)
BUILD = $(A1_PLACED)
else
BUILD = $(A1_BUILD)
OWN_PLACE_RULE = 1
endif
DESIGN_JSON = eco/m1/design.json
CONSTRAINTS = constraints/

# floorplan
# Pins come from trencher_vr's final DEF; with it named, the clock tree keeps the clk pin.
FLOORPLAN_SCRIPT = trencher_vr_a1/floorplan.tcl
export OUTLINE_DEF = build/trencher_vr/final/trencher_vr.def
export CORE_UTILIZATION = 65
export A1_NOTCH_WIDTH = 937.48
export A1_NOTCH_HEIGHT = 1074.40
export A1_DIE_AREA_LIMIT = 4500000
# The height holds, under the notch, two line SRAMs (795 um), a south channel of 55 um for the
# odd row's write data, a read channel of 90 um and a channel of about 90 um to the notch's core
# edge, through which the wires of the west part reach the strip under the notch's corner. The
# width then follows from the utilization.
export A1_DIE_HEIGHT = 2120.16
# The width is that of the released die. The mended netlist would widen it by three sites at the
# utilization, and the top level keeps the outline it was given.
export A1_DIE_WIDTH = 2110.02
export A1_LINE_SOUTH = 55
export A1_READ_CHANNEL = 90
export A1_LINE_GAP = 55
# The line columns stand this far from the west core edge, whose channel carries the field's
# wires down to the lines' west faces.
export A1_LINE_WEST = 75
export A1_NORTH_STRIP = 140
# The channel between the voxel banks carries the loader's wires to the eastern bank's west face
# and the field's wires north; the two outer channels share the rest of the west part's width.
export A1_BANK_MIDDLE = 80
# The channel under the classification table carries the field's wires east to the strip under
# the notch's corner, and gets this share of the height between the lines and the banks.
export A1_CLASS_SOUTH_SHARE = 0.5
# The narrowest channel that a met4 strap of each supply net crosses with the base grid's 40 um
# pitch and 5 um halos.
export MACRO_CHANNEL = 52
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_MARGIN) $(A1_NOTCH_WIDTH) $(A1_NOTCH_HEIGHT) $(A1_DIE_AREA_LIMIT) \
    $(A1_DIE_HEIGHT) $(A1_DIE_WIDTH) $(A1_LINE_SOUTH) $(A1_READ_CHANNEL) $(A1_LINE_GAP) $(A1_LINE_WEST) $(A1_NORTH_STRIP) $(A1_BANK_MIDDLE) $(A1_CLASS_SOUTH_SHARE) $(MACRO_CHANNEL) \
    $(MACRO_ROW_HALO) $(PLACE_SITE) $(TAP_CELL_NAME) $(TAP_DISTANCE) $(IO_PLACER_H) $(IO_PLACER_V)

# spare stage
# A port buffer's net longer than this gets a repeater half way. Routed wire here takes about
# 0.19 fF/um (scan_in[5]: 272.4 fF on 1,405 um to its first load, run a1-2), so a port buffer
# keeps under the 255.9 fF that trencher_vr's worst port buffer drives; the scan inputs of the
# chains that start in the south, about 1.3 mm from their pins, get one.
export A1_REPEATER_SPAN = 1000

# clock tree
# The base's tree settings were read again for the smaller die and kept: leaves of at most 24
# registers within 100 um, taps over 10 leaves within 400 um and branches over 8 taps within
# 1,500 um still group the sinks. The southeast corner lies about 3.6 mm (Manhattan) from the
# clk pin, against 3.9 mm in trencher_vr, and insertion stays within its limit (at most
# 2.730 ns at ss, run a1-2).

# checks of the layout
export PIN_REVISION = a1
export BASE_DEF = $(OUTLINE_DEF)

$(OUTLINE_DEF): FORCE
	@$(MAKE) --no-print-directory LEVEL=$(DESIGN_NAME) build/$(DESIGN_NAME)/final/$(DESIGN_NAME).def

# placement
# Below the base's 0.55 the logic spreads into the narrow channels beside the SRAMs, whose
# vertical tracks then overflow (9,038 tracks at 0.45, 558 at 0.55, 179 at 0.65, run a1-1);
# at 0.65 more of it stays in the open field west of the classification table.
export PLACE_DENSITY = 0.65
