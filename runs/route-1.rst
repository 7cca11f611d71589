route-1: first routes
=====================

The first passes of global and detailed routing after the clock tree, on
signals and clocks from met1 to met4. They set the layer adjustments and
found a fault at the clk pin.

Layer adjustments
-----------------

The first global route, with 0.45, 0.35, 0.1 and 0.1 on met1 to met4, ended
with 308 tracks of overflow on 281 gcell edges, 216 of them on met1. The
overflow lay in the channel between u_line1_even and u_class, where the
compositor and the classifier's registers at both SRAM faces meet::

  violation type: Horizontal congestion
    comment: capacity:14 usage:17 congestion:3
    bbox = (993.6000, 986.7000) - (1000.5000, 993.6000) on Layer -

The same placement was routed globally under other adjustments.

=============================== ================= ============= ===========
met1 / met2 / met3 / met4       Overflow          Tightest area WNS (ss)
=============================== ================= ============= ===========
0.45 / 0.35 / 0.10 / 0.10       308 on 281 edges  109%          -0.120 ns
0.30 / 0.30 / 0.10 / 0.10       7 on 7            110%          -0.109 ns
0.25 / 0.25 / 0.10 / 0.10       6 on 6            108%          -0.029 ns
0.20 / 0.20 / 0.10 / 0.10       1 on 1            110%          +0.042 ns
0.15 / 0.20 / 0.10 / 0.10       1 on 1            111%          +0.002 ns
=============================== ================= ============= ===========

0.2, 0.2, 0.1 and 0.1 were kept. Detailed routing then closed with no
violation in five rounds and about 5 s at 8 threads, so the smaller reserve
costs the router nothing here.

Fault at the clk pin
--------------------

With the trunk's double-width rule also on the net from the pin to the root
buffer, and the moved pin drawn 0.49 µm tall from a centre 0.245 µm below the
die edge, the router could not close::

  [WARNING DRT-9910] 2 violations are left after 16 rounds; this layout does not close.
  Violations left: 2 Off Grid on met2.
    2 at ( 1021.82 2118.88 ) - ( 1021.96 2118.88 ): more nets than tracks

The pin's top edge lay 2 nm outside the die. Because the route did not close,
its closing antenna repair was left out, and the check after routing found 417
nets over the met2 side-area ratio of 400 (0 after the global route's repair).
Taking the wide rule off the pin-to-root net changed nothing (the same two
markers, 419 nets). Moving the pin down by whatever its shape reaches past the
die edge, in the clock tree stage, cleared both: the next route closed with 0
violations and 0 antenna faults. The pin-to-root net was left on the default
rule, since it is only as long as the root's distance from the pin.

Not checked
-----------

The router's checker and ``check_antennas`` are the only rule checks here.
The kit's DRC and LVS were not run on these layouts.
