eco-1: repair moved frozen cells
================================

The first whole pass of the ECO, from the pin move to GDS, on the routed
trencher_vr database, the layout of runs signoff-3 and signoff-4. The stages were those of
``eco/`` at the time, run by ``make eco``. The m_axi pins were moved to the
east edge of the lower leg and their 126 port buffers placed beside them, and
the port paths were then repaired on the global routes with every cell and
net but the port buffers and their nets set dont_touch. Sign-off's frozen
check was run alone on the result (``--only frozen``).

Cause
-----

The frozen check failed on placement with 131 moved cells, five more than the
port buffers::

  fail placement: 131 changes: _4073_ (was 1935.22 19.04 MX, is 1933.84 19.04 MX), ...
  figures: cells_added 213, cells_removed 0, cells_resized 4, cells_moved 131, nets_rerouted 465

A comparison of the DEF of each stage showed that all five moved in the repair
stage, by 1.4 µm to 11 µm along their rows, beside the old m_axi pins:

============================================ ============ ===========================
Cell                                         Master       Move (µm)
============================================ ============ ===========================
_4073_ (tie of the constant m_axi outputs)   conb_1       1,935.22 to 1,933.84
ANTENNA_8                                    diode_2      1,937.06 to 1,935.68
u_frame_writer._2291_                        inv_1        1,949.48 to 1,945.80
u_frame_writer._4571_                        o21a_1       1,939.36 to 1,928.32
u_frame_writer.m_axi_wstrb[2], [4]           sdfrtp_1     1,956.84 to 1,955.00,
                                                          1,945.34 to 1,943.50
============================================ ============ ===========================

dont_touch keeps a cell's size and connections, not its place, and the repair
moves cells to make room for the buffers that it adds. Two of the five are
scan flops, which sit on the clock tree as sinks.

Fix
---

Every cell but the port buffers is now locked from the start of the repair to
the end of the legalization that follows it, and gets its own placement
status back after (``lock`` and ``unlock`` in ``eco/edit.tcl``). The next run
is eco-2.

============================== ===================== =====================
Figure                         eco-1                 eco-2
============================== ===================== =====================
cells moved (sign-off)         131                   126
cells added (sign-off)         213                   148
cells resized (sign-off)       4                     4
nets rerouted (sign-off)       465                   393
worst setup, ss (flow)         +0.471 ns             +0.497 ns
============================== ===================== =====================

The setup slack of both runs is the flow's own, on the platform's extraction
rules, and its worst path is the one from m_axi_awready in both.
