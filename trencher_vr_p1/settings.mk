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
