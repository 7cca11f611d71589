signoff-2: antenna rules of the technology LEF
==============================================

The second whole sign-off run, on the layout of cts-2 with the zero-drive cells
barred and the constant AW bits listed (commit ab70968, the layout built at
8 threads as ``make finish gds``). It took 25 minutes at 8 cores. The npc.2
markers of signoff-1 are gone and DRC passes; 27 checks passed, goals stays
open, and one check failed::

  FAIL  antenna  fail nets: 6 nets break an antenna rule: net2092 on met4 at
                 u_line_buffer.line_addr0[25]$_DFF_P_/D (ratio 3127.55, at most 2952.08), ...
  PASS  drc      3 of 3 items passed, 1468 s

Diagnosis
---------

The repair on the detailed wires (added after signoff-1) did not help, because
the flow saw nothing to repair: the layout tool read net2092's side-area ratio
on met4 as 837.59 against 2952.08. Sign-off reads the layout with the flow
platform's technology and cell LEF, while the flow read the kit's own
technology LEF, and the two carry different antenna models. OpenROAD's own
check, run on the same final DEF, found no violation with the kit's LEF and
the same six with the platform's.

Fix
---

The flow now reads the platform's technology and cell LEF, the ones sign-off
reads, and the layout stages' stamps include them so that a change of LEF
reruns the floorplan. The repair after detailed routing stays, with a 30%
margin. On the rebuilt layout OpenROAD's check with sign-off's LEFs finds no
violation, the router leaves none, and timing and clocks are unchanged within
a few picoseconds.

============================ ============== ==============
Figure                       signoff-2      rebuilt layout
============================ ============== ==============
antenna nets (sign-off LEF)  6              0
router violations            0              0
worst setup slack, ss        +0.947 ns      +0.820 ns
worst hold slack, ff         +0.083 ns      +0.083 ns
clk insertion, ss            2.893 ns       2.888 ns
clk skew, ss                 0.400 ns       0.455 ns
============================ ============== ==============
