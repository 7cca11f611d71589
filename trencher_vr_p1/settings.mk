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

# power recovery, after the tree and on the global routes
# Cells that the repair inserted or sized up are sized down where paths keep the worst slack at
# the slow corner as it stands, and no less than this. The tree stage's estimate reads about
# 0.4 ns over the routed slack (1.380 against 0.987 ns, run p1-2), so 1.5 ns there
# keeps trencher_vr_a1's 0.940 ns at ss (run signoff-10).
export RECOVERY_NETLIST = $(A1_PLACED)/synth.v
export RECOVERY_SETUP_MARGIN = 1.5
CTS_SETTINGS += $(RECOVERY_SETUP_MARGIN)

# routing
# A global route over the adjusted capacity pads the cells of its congested gcells, for at most
# this many rounds before detailed routing.
ROUTE_SCRIPT = trencher_vr_p1/route.tcl
export ROUTE_RELIEF_ROUNDS = 6
ROUTE_SETTINGS += $(RECOVERY_SETUP_MARGIN) $(ROUTE_RELIEF_ROUNDS)
CTS_INPUTS = trencher_vr_p1/recovery.tcl $(RECOVERY_NETLIST)
ROUTE_INPUTS = trencher_vr_p1/recovery.tcl $(RECOVERY_NETLIST) $(SHIFT_SDC_FILE)

# setup in shift, repaired on the global routes before detailed routing
# Recovery and the functional repair time ring_clk at its functional 50 ns. The shift repair aims
# at trencher_vr_a1's shift slack at ss, 3.650 ns (run signoff-14), with 0.5 ns for the read-back.
export SHIFT_SDC_FILE = $(CONSTRAINTS)shift.sdc
export SHIFT_SETUP_SLACK_MARGIN = 4.2
ROUTE_SETTINGS += $(SHIFT_SETUP_SLACK_MARGIN)

# repair
# Setup repair aims at trencher_vr_a1's slack at ss, 0.940 ns in func (run signoff-10), rounded up.
export SETUP_SLACK_MARGIN = 1.0
