grade-2: the base's outline and pins
====================================

The grade keeps the base revision's outline, pins, macro placement and power
grid. The floorplan stage reads the die and the pins from the base's layout
(``OUTLINE_DEF``), and the macros and the grid follow from the die as in the
base. Three layouts were needed to get the pins exactly right. Each was built
by ``make LEVEL=trencher_vr_90`` with the netlist of grade-1, and checked by the
floorplan check in its grade form (``PIN_REVISION=grade``), which compares every
pin, the die and the nine macros with the base.

First layout: pins drawn by the pin placer
------------------------------------------

The pins were first placed one by one at the base's centres and sizes
(``place_pin``). The placer draws a met2 pin 0.490 µm tall where the base's is
0.485 µm, so 182 of the 259 pins ended 5 nm off the manufacturing grid. Both
the floorplan check and sign-off saw it::

  FAIL pins/unchanged 259 pins, 182 not as in the base {clk at 806.08 2148.31} ...
  error rules: openroad exited with 1: [ERROR DRT-0416] Term m_axi_awaddr[0] contains
    offgrid pin shape. Pin shape ( 1985520 -2 ) ( 1985660 488 ) is not a multiple of
    the manufacturing grid 5.

The floorplan stage now copies each pin's shape from the base's DEF into the
database as it stands (odb), with FIRM status. The sign-off run on that layout
was stopped.

Second layout: clk pin moved by the tree
----------------------------------------

With every pin as in the base's floorplan, the check passed at placement and
failed on the final layout::

  PASS pins/unchanged 259 pins, 0 not as in the base        (place.def)
  FAIL pins/unchanged 259 pins, 1 not as in the base {clk at 1032.40 2148.31}
                                                            (trencher_vr_90.def)

The clock tree stage puts the clk pin on the track above the middle of the
clock's sinks. In the base that moved it from x = 806.15 µm to 1,055.01 µm, and
the grade's sinks took it to 1,032.47 µm. The grade now reads the pins from the
base's final DEF, which holds the clk pin where the base's tree put it, and
the tree stage leaves the pin where it is when the outline comes from another
level.

================================== ============== ============== ==============
Figure                             first layout   second layout  third layout
================================== ============== ============== ==============
pins not as in the base (final)    182            1 (clk)        0
die, macros against the base       equal          equal          equal
setup slack, ss_100C_1v60 (flow)   +0.340 ns      +0.151 ns      +0.693 ns
hold slack, ff_n40C_1v95 (flow)    +0.050 ns      +0.098 ns      -0.016 ns
clk skew, ss_100C_1v60 (own check) 0.389 ns       0.551 ns       0.551 ns
================================== ============== ============== ==============

The second layout's worst setup path runs in the skip engine from the opaque
mask to the single-pair look-ahead, and lost 0.46 ns to the tree (launch at
2.876 ns, capture at 2.417 ns). The third layout is the first with the repair
margins of grade-3. Its hold miss is there (grade-3).

The clk skew is that of the tree as built on the placement, before any repair,
so the second and third layouts share it. It differs from the first layout's,
whose placement differed, and stays within the 0.6 ns limit with 0.049 ns to
spare.
