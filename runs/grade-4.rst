grade-4: sign-off of the grade's layouts
========================================

Sign-off was run on three of the grade's layouts from the working copy,
``signoff run -j 8 signoff/trencher_vr_90.toml``, without ``--record``, so the
record check was bound to fail on each while runs/signoff.csv had no row for
the grade. Each took about 25 minutes, mostly in DRC.

================================= ================ ================= =================
Item                              first layout     second layout     third layout
                                  (grade-2)        (grade-2, g90c)   (grade-3, g90f)
================================= ================ ================= =================
checks passed                     stopped          29                29
failed                            routing          record            record
setup slack, func, ss             n/a              +0.925 ns         +0.706 ns
hold slack, worst corner          n/a              +0.078 ns         +0.106 ns
clock skew (sign-off)             n/a              n/a               0.589 ns
================================= ================ ================= =================

On the first layout the routing check stopped on the pins that the pin placer
had drawn off the manufacturing grid::

  ERROR routing      4 of 5 items passed, 359 s
        error rules: openroad exited with 1: [ERROR DRT-0416] Term m_axi_awaddr[0]
        contains offgrid pin shape.

The run was stopped, and the pins were then copied from the base (grade-2).
The second layout had the clk pin where the grade's own tree put it, not where
the base has it, and is not shipped. The third layout is the one that make
builds at release 1.1, and its sign-off with ``--record`` from a clean checkout
is run signoff-6.

On the third layout the worst setup path is the skip engine's look-ahead
(staged_lane0[215] to ahead_single, +0.706 ns). The blend loop is the next
(SG-5 of the design review)::

  Startpoint: u_line_buffer.captured[154]$_DFF_P_
  Endpoint: u_line_buffer.line_din0[77]$_DFF_P_
      2.9487  launch clock arrival
     11.9430  data arrival time
     -0.4418  library setup time
      0.8879  slack (MET)

Its clock-to-output, logic and setup take 8.994 ns + 0.442 ns = 9.436 ns of the
loop's budget of about 9.9 ns, and the path from the slot select
(read_slot_stage[4] to line_din0[133]) takes 9.491 ns with +0.926 ns of slack.
