m1-1: the m1 layouts and their own checks
=========================================

Both m1 levels built from an empty build folder with ``make THREADS=8 finish
eco``, ``make THREADS=8 f1`` and ``make THREADS=8 m1`` on the scripts of commit
1a1f9d2 (the finish's dont_touch step included), followed by ``make
M1_LEVEL=<level> m1-own-checks``, ``test-m1-checks``, ``test-check-spares-m1``,
``check-port-buffers-m1``, ``test-check-port-buffers-m1``, ``check-except``
and ``test-check-except``. The start levels rebuilt to the checksums of
release 1.2. From the f1 databases to the m1 GDS each level took about 40 s
(patch 10 s, route 3 s, splice 5 s, finish 20 s, GDS merge).

Choices made on earlier trials of the same stages
-------------------------------------------------

Two choices in eco/m1/patch.txt and patch.py come from trials of these scripts
before this run, whose layouts were not kept:

- The mux2's select first joined u_ring_node._2816_ (nor3_1), the CTRL write
  enable. With the branch to cluster 23 it drove 52 fF with a slew of
  2.485 ns at ss, over the 1.5 ns limit. The select now joins
  u_ring_node._2817_/Y (inv_1), the enable's complement, with A0 and A1 of the
  mux swapped.
- The spare flip-flop's CLK first joined the nearest ungated ring_clk leaf,
  whose other loads were clock gates. That leaf arrives early, and the new
  flop's hold at ff came to -0.053 ns. The clock branch now joins the nearest
  ungated leaf that clocks registers (clknet_leaf_6_ring_clk).

Patch report
------------

From build/trencher_vr_m1/reports/m1_patch.txt (trencher_vr_eco_m1 differs
only in spare_23_nand3's distance, 194.0 µm)::

  spares_used 9
  spare spare_23_mux2 mux2 load 184.4
  spare spare_23_dff dff hold 195.8
  sink spare_23_dff
  stitched spare_23_dff 7 u_ring_node.address[5]$_DFFE_PP_ u_ring_node.address[7]$_DFFE_PP_ 193.2
  spare spare_23_nand3 nand3 flag 193.6
  spare spare_23_nand2 nand2 gate 118.5
  spare spare_23_inv_a inv enable 2.8
  cut u_ring_node.frame_enable u_ring_node._1442_/B to u_ring_node.start_enable
  spare spare_23_nor2 nor2 select 163.3
  spare spare_23_aoi21 aoi21 merge 182.4
  spare spare_23_inv_b inv read 169.8
  spare spare_36_buf4 buf4 valid 33.2
  split u_ring_node._1085_ met2 1395.41 1214.36 u_ring_node.read_bit1 u_ring_node.ring_out_data[1]$_DFF_PN0_/D
  split net5071 met2 1317.67 1989.68 ring_in_valid_late f1_u_ring_node__1476_/A f1_u_ring_node__2501_/A
  joined clknet_leaf_6_ring_clk met1 1280.72 1239.02 spare_23_dff/CLK 97.3
  joined net3207 met1 1359.21 1212.34 spare_23_dff/RESET_B 194.4
  joined net534 met3 1227.35 1224.51 spare_23_dff/SCE 56.6

The splice joined all 24 touched nets in one piece each. The router's check
on the whole layout found 0 violations and check_antennas 0 nets.

Timing of the finish stage
--------------------------

Extracted with the flow's rules, func mode:

==================== ====================== ====================== ======================
Level                ss setup / hold (ns)   tt setup / hold (ns)   ff setup / hold (ns)
==================== ====================== ====================== ======================
trencher_vr_m1       +0.820 / +0.332        +4.689 / +0.166        +5.415 / +0.085
trencher_vr_f1       +0.820 / +0.331        +4.691 / +0.165        +5.414 / +0.083
trencher_vr_eco_m1   +0.495 / +0.332        +2.869 / +0.166        +3.846 / +0.085
trencher_vr_eco_f1   +0.498 / +0.331        +2.868 / +0.165        +3.846 / +0.083
==================== ====================== ====================== ======================

The f1 figures are those of the same run's start levels.

Own checks
----------

m1-own-checks passed on both levels: floorplan, pins, outline and macros
against the start, clocks in both modes against the start, the scan shift
through all 8 chains (9,043 flops traced, 52 and 51 tied spare flops passed
over), four-state simulation of the m1-patched RTL and of the final netlist,
the spare check, the layer check and the port buffer check.

Clock check against the start, func mode, ss_100C_1v60 (shift gives the same
figures; tt and ff agree within 3 ps as well)::

  trencher_vr_m1
  clock     corner        latency_ns    base_ns    skew_ns    base_ns  window_ns    base_ns
  clk       ss_100C_1v60       2.888      2.888      0.454      0.455     -0.130     -0.129
  ring_clk  ss_100C_1v60       2.266      2.265      0.155      0.159     -0.089     -0.092
  trencher_vr_eco_m1
  clk       ss_100C_1v60       2.888      2.888      0.454      0.454     -0.131     -0.131
  ring_clk  ss_100C_1v60       2.266      2.265      0.160      0.159     -0.093     -0.093

Layer check (trencher_vr_m1; trencher_vr_eco_m1 has 0 on every held layer
too, and 35, 276, 42, 255, 58 and 298 changed polygons)::

  PASS held/li1: 0 polygons and 0.0000 um2 differ
  PASS held/via3: 0 polygons and 0.0000 um2 differ
  PASS held/met4: 0 polygons and 0.0000 um2 differ
  PASS held/via4: 0 polygons and 0.0000 um2 differ
  PASS held/met5: 0 polygons and 0.0000 um2 differ
  NOTE changed/mcon: 23 polygons and 0.6647 um2 differ
  NOTE changed/met1: 271 polygons and 68.2597 um2 differ
  NOTE changed/via: 40 polygons and 0.9000 um2 differ
  NOTE changed/met2: 250 polygons and 57.1194 um2 differ
  NOTE changed/via2: 61 polygons and 2.4400 um2 differ
  NOTE changed/met3: 123 polygons and 409.3104 um2 differ

Port buffers, at ss in shift mode::

  trencher_vr_m1
  PASS port ring_in_valid buffer input5071 sky130_fd_sc_hd__buf_2 net net5071 loads 3 cap_ff 40.5 slew_ns 0.319, start 4 loads 118.1 fF 0.900 ns
  PASS port buffers 110 nets, 0 with more than 0.5 fF over the start
  trencher_vr_eco_m1
  PASS port ring_in_valid buffer input5071 sky130_fd_sc_hd__buf_2 net net5071 loads 3 cap_ff 40.5 slew_ns 0.319, start 4 loads 127.9 fF 0.973 ns

The first run of the spare check on these layouts failed ``dont_touch/gates``
(0 of 734 unused spare gates dont_touch), because a DEF carries no dont_touch
and the finish reads one. The finish now sets it again on every spare gate, as
f1's patch stage does, and the check passed::

  PASS dont_touch/gates 734 of 734 unused spare gates dont_touch
  PASS distance/dff farthest of 9042 registers u_ring_node.snapshot_pointer\[1\]$_DFF_P_ at 337.8 um from spare_29_dff, nearest of 52 unused spare flops
  PASS distance/cluster farthest of 9042 registers u_ring_node.frame_start_grant$_DFF_PN0_ at 316.2 um from spare_49_nor4, in 51 clusters with no spare used

The failing inputs each failed as they must: the splice without m1_branch_0
(FAIL branch and FAIL open of clknet_leaf_6_ring_clk), the patch with a reach
of 100 µm, the layer check with met3 held (FAIL held/met3), the spare check
with two tied spares named as used, the port buffer check against a start of
20 fF, and the except check with one name dropped and one added.
