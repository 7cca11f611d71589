synth-2: synthesis and placement of the finished RTL
====================================================

The flow from synthesis through global placement on the finished RTL of all
nine units (after the first full pass, see the record of RTL changes), with the
zero-drive cells barred and the flow platform's technology LEF. It was run as
``make timing check-floorplan`` at 8 threads in about 40 s.

Cells per unit
--------------

================ ======= ======= ============
Unit             Plan    Cells   Area (µm²)
================ ======= ======= ============
slice_loader     4,000   6,051   89,402
skip_engine      6,000   12,387  102,776
resampler        4,500   2,596   24,853
classifier       3,500   1,196   13,652
compositor       6,000   2,453   22,494
line_buffer      2,000   1,520   18,406
warp             6,500   3,600   37,191
frame_writer     2,500   3,508   43,089
ring_node        2,000   2,892   43,765
top and resets           30      259
total            37,000  36,233  395,886
================ ======= ======= ============

The nine SRAMs add 1,716,413 µm². Synthesis gives 36,233 standard cells, 2%
under the planned 37,000. The skip engine is twice its estimate because it
holds three 512-bit banks (staged mask, live mask and the opaque mask of the
scanline), and the slice loader holds the 2,048 occupancy bits that one bit
per voxel needs. The classifier, compositor and warp came in well under theirs.

LANES
-----

LANES is 2. Throughput scales with it, and 2 samples per fed cycle needs two
lanes. LANES = 1 issues a pair with both pixels live as two single-lane issues,
but the compositor and classifier keep both lane datapaths, so it saves no
area and would take the block further from the planned size, not nearer.
Placement and repair bring the block to about 44,000 standard cells with
LANES = 2, the nearer of the two to 37,000 as placed.

Placement
---------

============================== ==================================================
Figure                         Value
============================== ==================================================
die                            2,813.36 µm x 2,148.80 µm, notch from (1,875.88, 1,074.40)
utilization over the L         45.02% at the floorplan, 45.47% after placement
scan chains                    seven of 1,174 or 1,175 flops on clk, 819 on ring_clk
WNS, TNS at ss_100C_1v60       0, 0 (ideal clocks, 5% derates, 0.4 ns uncertainty)
worst setup slack              +0.080 ns, the blend into a line SRAM's data flop
worst hold slack (ss)          +0.490 ns
============================== ==================================================

The worst paths all end at the port-0 data flops of the line SRAMs::

  u_line_buffer.line_din0[11]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.929   11.849    0.080 (MET)
  u_line_buffer.line_din0[75]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.929   11.817    0.111 (MET)
  u_compositor.recent_data[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)  11.919   11.570    0.349 (MET)

The blend result of cycle B is loaded into the SRAM's data flop at the end of B,
so the loop's multiply-add and the wire to the SRAM share one cycle. Placed
slack is well inside the issue's bound of -0.64 ns, and after the clock tree and
routing the worst setup slack at ss is +0.82 ns, so no RTL change was made.
