# the power revision: the outline rules, pins, macro placement, grid and spare stage of
# trencher_vr_a1, on the revision's copy of the m1-patched RTL with its clock gates
include trencher_vr_a1/settings.mk
A1_BUILD = build/trencher_vr_p1
DESIGN_JSON = trencher_vr_p1/design.json

# clock tree
# The revision's tree script hangs the clock gates on hubs of their own, at most this many
# nearby gates to a hub.
CTS_SCRIPT = trencher_vr_p1/cts.tcl
export CTS_GATE_HUB_SIZE = 4
CTS_SETTINGS += $(CTS_GATE_HUB_SIZE)

# floorplan
# The revision keeps trencher_vr_a1's die, which its own floorplan gives.
FLOORPLAN_SCRIPT = trencher_vr_p1/floorplan.tcl
export P1_OUTLINE_DEF = build/trencher_vr_a1/placed/floorplan.def
FLOORPLAN_INPUTS = trencher_vr_a1/floorplan.tcl $(P1_OUTLINE_DEF)

$(P1_OUTLINE_DEF): FORCE
	@$(MAKE) --no-print-directory LEVEL=trencher_vr_a1 A1_PART=placed $(@:.def=.odb)
