synth-1: first synthesis and placement
======================================

The first pass of the flow from synthesis through global placement, on the RTL
of all nine units as it stood before the units were finished (the sha256 of
the files of ``design.json``, read in their order, begins fc38503784d7). It
was run as ``make ci-flow`` at 4 threads and took 20 s. It sets the die, and
it decided the slew limit of the constraints.

Synthesis
---------

Synthesis gave 30,436 cells, of which 7,977 are registers and 9 are SRAMs.
The 30,427 standard cells are 82% of the planned 37,000. The slice loader
(with its 2,048 occupancy bits) and the frame writer are over their estimates.
The classifier, compositor and warp are well under theirs, and are expected to
grow as they are completed.

============== ======= ======= =============
Unit           Plan    Cells   Area (µm²)
============== ======= ======= =============
slice_loader   4,000   6,065   90,648
skip_engine    6,000   5,823   45,447
resampler      4,500   2,607   24,866
classifier     3,500   1,171   13,713
compositor     6,000   2,304   22,128
line_buffer    2,000   1,541   18,394
warp           6,500   3,745   37,676
frame_writer   2,500   4,234   43,995
ring_node      2,000   2,903   44,057
top, resets            34      276
total          37,000  30,427  341,201
============== ======= ======= =============

Floorplan
---------

With each flip-flop counted as its scan twin, the cells take 391,153 µm² and
the SRAMs 1,716,413 µm². The floorplan sized the L-shaped core to about
4.794 mm² at 45% and drew a die of 2,773.34 µm x 2,118.88 µm, with the notch
from x = 1,849.20 µm and y = 1,058.08 µm. The floorplan check reads 45.01%
over the L with the scan netlist and its 40,021 taps, and 46.06% after
placement and repair. All 97 items of the check passed, among them every SRAM
channel of 60 µm or more (the narrowest, 60.3 µm, lies west of the slot 0
SRAMs), the empty notch, the pin sides and the eight chains (1,022 or 1,023
flops on each clk chain, 819 on ring_clk).

Placement
---------

Before global placement, the 759 flops that drive an SRAM input or capture an
SRAM output are set beside their pins and held there. Without that, the placer
left them hundreds of µm from the SRAMs and buffered 373 of the 495 SRAM
inputs. With it, 412 inputs are driven straight from their flop and every
output pin feeds its capture flop alone.

Timing after placement is at ss_100C_1v60 with ideal clocks, 5% derates, 0.4 ns
setup uncertainty and parasitics estimated from placement.

=============================== ============
Figure                          Value
=============================== ============
WNS, TNS (func)                 0, 0
worst setup slack, clk          +0.433 ns
worst setup slack, ring_clk     +14.171 ns
crossings                       +8.667 ns
reset recovery                  +2.616 ns
worst hold slack (ss)           +0.456 ns
worst setup slack (shift)       +4.171 ns
standard cells after repair     39,419
=============================== ============

The worst path is the blend into the port-0 flop of a line SRAM, which now sits
at the SRAM's pins::

  u_line_buffer.read_slot_stage[4]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)  0.710
  u_compositor._2792_/SUM (sky130_fd_sc_hd__fa_2)                          5.227
  u_compositor._2984_/X (sky130_fd_sc_hd__o31a_2)                         10.647
  u_line_buffer.line_din0[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)       11.464
  data required time 11.897, slack 0.433 (MET)

The ring domain's worst path ends at the 32-bit refused-write counter of the
ring node. The early sign-off run on the placed DEF passed lock, sdc,
constrained, exceptions and the tap rule, with the scan ports and the shift
mode's ports given budgets in the sign-off configuration.

Slew limit
----------

The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets,
and the timer takes no limit on a pin. The constraints therefore hold the
whole design to one limit, to which sign-off then holds the listed SRAM pins.
The same RTL was placed under three limits.

=============================== ============ ============ ============
Design limit                    1.5 ns       1.0 ns       0.75 ns
=============================== ============ ============ ============
buffers of global placement     3,754        6,150        8,591
area added in placement         +6.3%        +9.8%        +13.8%
standard cells after repair     34,119       36,626       39,419
SRAM inputs behind a buffer     4            41           83
worst setup slack               -0.019 ns    -0.616 ns    +0.433 ns
=============================== ============ ============ ============

0.75 ns was kept for now. A flop beside an SRAM pin meets it easily (about
0.25 ns), and it keeps the SRAM inputs within about 19 times their
characterized range instead of 38. The price is about 4,800 buffers, 0.6
points of utilization and 79 more SRAM inputs behind a buffer, where a flop's
other load lies far away. The slack moves with the placer's draw by more than
the limit moves it. The cells' own limit would put the placed count under the
plan's 37,000 and is the alternative if area or the SRAM inputs matter more.

Not checked
-----------

No clock tree was built, so latencies, skew and the port windows are not
measured, and hold was timed at the slow corner only. The SRAM figures rest on
a typical-only Liberty with a 10% derate and are estimates. The RTL was not
final.
