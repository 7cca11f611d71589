grade-3: repair margins
=======================

With the netlist of grade-1 and the pins of grade-2, the grade met 11.1 ns in
the flow's final timing by only 0.151 ns at ss_100C_1v60, and sign-off reads
the slow corner within about 0.1 ns of the flow. Three settings were tried,
each a whole flow from synthesis to the final layout in its own scratch build
folder, with the pins as in grade-2's second layout (clk moved by the tree) for
the first three and as in its third (clk kept) for the last three.

Cause
-----

The flow repairs setup to zero slack after the tree and again on the global
routes (``SETUP_SLACK_MARGIN = 0.0``), and the detailed routes then take back
up to some tenths of a nanosecond. The worst path of the 0.151 ns layout was
the skip engine's look-ahead, with 0.46 ns of clock skew against it::

  Startpoint: u_skip_engine.opaque[86]$_DFFE_PP_
  Endpoint: u_skip_engine.ahead_single$_DFFE_PN0P_
      2.876   clock network delay (propagated)     launch
      2.417   clock network delay (propagated)     capture
      0.151   slack (MET)

Synthesis at high effort was tried as the other lever. It gave 348 fewer cells
and a slower layout.

Once the clk pin stayed at the base's place, hold at ff_n40C_1v95 failed by
16 ps between the compositor's shift registers of recent and older blends,
whose clocks arrive 0.31 ns apart::

  Startpoint: u_compositor.recent_data[32]$_DFF_P_
  Endpoint: u_compositor.older_data[32]$_DFF_P_
      0.956   clock network delay (propagated)     launch
      1.266   clock network delay (propagated)     capture
     -0.016   slack (VIOLATED)

Fix
---

The grade's settings ask the repair for 0.2 ns of setup slack and 0.15 ns of
hold slack at every repair step. Synthesis keeps its default effort.

================ ========== ========= ========= ============= ============= =======================
Run              clk pin    setup     hold      setup slack   hold slack    note
                            margin    margin    ss (flow)     ff (flow)
================ ========== ========= ========= ============= ============= =======================
g90b             moved      0.0       0.1       +0.151 ns     +0.098 ns
g90c             moved      0.2       0.1       +0.942 ns     +0.093 ns     clk pin not as the base
g90d             moved      0.2       0.1       +0.412 ns     +0.101 ns     synthesis at high effort
g90e             kept       0.2       0.1       +0.693 ns     -0.016 ns
g90f             kept       0.2       0.15      +0.792 ns     +0.123 ns     taken
g90g             kept       0.2       0.2       +0.717 ns     +0.153 ns
================ ========== ========= ========= ============= ============= =======================

The runs' names are their scratch build folders. Only the margins and the
effort changed between them. The clk skew at ss_100C_1v60 of each of them is
0.551 ns (the tree is built before repair). The worst setup path of g90f is the
skip engine's look-ahead again (opaque[208] to ahead_single), and that of g90c
the classifier's premultiply (entry1 into shade_color1).
