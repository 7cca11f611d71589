p1-1: SRAM port gates, register gates and the tree through them
================================================================

The first layouts of trencher_vr_p1, in the working build at eight threads:
``make LEVEL=trencher_vr_p1 finish``, sign-off's power check with its own
output folder, the tree read with the earliest and latest sinks behind each
hub, and ``make LEVEL=trencher_vr_p1 check-clocks``. Each layout takes about
a minute to the final database.

SRAM port gates alone
---------------------

Commit cb95cfc: the wrapper's two gates on each of the nine SRAMs, nothing
else. Power fell from 123.6 to 109.1 mW, the SRAM rows of the power table from
27.1 to 11.9 mW. The first tree hung the 18 new gates on the hubs beside the
branches. The hubs stand in the middle of the sinks and the gates beside their
SRAMs, so one hub drove nine gates up to 1.3 mm away with a slew of 0.84 ns,
and the frame writer's registers behind that hub's two branches arrived at
3.435 ns at ss against 2.839 ns in trencher_vr_a1.

The revision's own tree script (trencher_vr_p1/cts.tcl) hangs the gates on
hubs of their own, at most four nearby gates to a hub (CTS_GATE_HUB_SIZE),
so the branch hubs keep their load: latest register 3.036 ns. The own check
then read a skew of 0.426 ns at ss on the routed layout.

Register gates
--------------

Commit 18fcf1b adds the register gates of the Specification chapter, 61 on
clk. Three changes to the tree followed from the latest sinks, all behind the
occupancy gates, whose 256 registers a gate spread over about 40 leaves:

================================================ ================ =================
Tree                                             Latest at ss     Cause
================================================ ================ =================
one gate buffer at the gate, all its leaves      3.769 ns         the gate buffer
                                                                  drives 11 leaves
                                                                  over 600 µm
gate buffers as taps, amid their leaves          3.816 ns         the gate drives 7
                                                                  buffers, slew
                                                                  1.09 ns
gate buffers of at most a tap's leaves, beside   3.267 ns         balanced
the gate
the same, occupancy gated by halves of rows,     3.198 ns         balanced
a third pad for early gate buffers
================================================ ================ =================

The single SRAM pins behind their own gates stayed the earliest sinks even
after two pads, hence the third. On that layout (p1-4) the own check read a
skew of 0.533 ns at ss and an insertion of 3.016 ns, within the limits, and
sign-off's power check read 85.4 mW.

Sign-off of p1-4
----------------

All checks passed but two. rtl stopped with an error: the gated arrays
(beats, the warp's and the slice loader's queues) were written from several
processes, one for each entry, which read back as a memory with several write
ports that no Liberty cell maps. Each entry now has a register of its own, and
the array is a wire. record failed because runs/signoff.csv has no rows for
the revision before its recording run.
