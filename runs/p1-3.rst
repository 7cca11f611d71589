p1-3: the model check's miss traced, the late allowance, and the SRAM port clock check
======================================================================================

State: commits 4b77c05 and 66cb728 (the port clock check, the trace and the
check's late allowance) on main, with build/ linked to a cache folder that was
empty at the start of the run. ``make handoff`` rebuilt all nine levels to GDS
and wrote their views with the generator as committed; ``make check-released``
then found all 24 checksums of releases 1.0 to 1.5 equal, so the layouts traced
here are the released ones. Thread count 4 (the Makefile's).

Trace
-----

``make trace-model-arc`` with TRACE_REVISION, TRACE_MODE, TRACE_PORT and
TRACE_EDGE set to each arc below; the tables are its trace.txt, written by
scripts/trace_model_arc.py. In each the path is the layout's at the point that
the model check compares (the clock slew that the constraints' driver gives,
the constraints' 0.020 pF and the model pin's own capacitance), without
derates, as the check compares; the derate column is therefore 1.000. The
constraints' late derates (1.05 on cells and nets, 1.10 on the SRAMs) are put
on the model by the top level. The variant table runs the views' generator and
the timer in one session of each variant and compares them at the tables'
second clock slew row with no load beyond the model pin's; its last column is
every clk arc of the model whose table has that row.

The failing func arc, m_axi_awaddr[31] late rise of trencher_vr_p1::

  trencher_vr_p1 func ss_100C_1v60: m_axi_awaddr[31] late rise, clock slew 0.2412 ns, load 0.0200 + 0.00303 pF

  stage                                        cell       arc        edge in slew ns  wire ns  load pF derate delay ns arrival ns
  clock_root8101                               clkbuf_16  A->X       ^       0.24172  0.00028  0.35542  1.000  0.44273    0.44301
  clock_hub8054                                clkbuf_16  A->X       ^       0.87596  0.37274  0.04726  1.000  0.56147    1.37722
  clock_pad8128                                clkbuf_2   A->X       ^       0.11599  0.00151  0.00833  1.000  0.22362    1.60236
  clock_branch8029                             clkbuf_16  A->X       ^       0.08843  0.00017  0.27784  1.000  0.46697    2.06950
  clock_tap7882                                clkbuf_16  A->X       ^       0.45503  0.07694  0.08088  1.000  0.45984    2.60628
  clock_leaf7237                               clkbuf_8   A->X       ^       0.15255  0.00204  0.04077  1.000  0.31670    2.92502
  u_frame_writer.aw_start[28]$_DFFE_PP_        sdfxtp_1   CLK->Q     ^       0.13172  0.00126  0.01096  1.000  0.74197    3.66825
  rebuffer896                                  buf_2      A->X       ^       0.18042  0.00029  0.07084  1.000  0.58573    4.25428
  output4749                                   buf_4      A->X       ^       0.54436  0.00742  0.02303  1.000  0.44589    4.70759

  layout, clk to m_axi_awaddr[31]: 4.70860 ns
  model, late cell_rise at that point: 4.71266 ns (interpolation bound 0.81 ps)
  model minus layout: +4.06 ps

  generator and timer in one session of each variant, at the tables' second clock slew and first load
  variant                           model ns  timer ns  late ps  early ps   late ps, all arcs of the clock
  as_views                           4.62913   4.62476    +4.37     -0.74     -0.00 to +4.72, median +3.07
  without_derates                    4.62913   4.62476    +4.37     -0.74     -0.00 to +4.72, median +3.07
  ideal_clock                        1.64558   1.64398    +1.60     +0.00     -0.01 to +3.00, median +0.00
  ideal_clock_with_slew              1.70742   1.70583    +1.59     +0.00     -0.01 to +3.00, median +0.00
  clock_wires_without_resistance     4.33008   4.32839    +1.69     -0.17     +0.09 to +4.13, median +1.70
  root_net_without_resistance        4.36561   4.36391    +1.70     -0.17     +0.09 to +4.33, median +2.18

  clock tree: the model's max_clock_tree_path of clk 3.24133 ns, the timer's latest register clock pin 3.24133 ns (u_slice_loader.occupancy_slot[0].occupancy_row[0].occupancy_half[1].bits[41]$_DFF_PN0_/CLK), +0.00 ps

The failing shift arc, scan_out[3] late fall of trencher_vr_p1::

  trencher_vr_p1 shift ss_100C_1v60: scan_out[3] late fall, clock slew 0.2412 ns, load 0.0200 + 0.00232 pF

  stage                                        cell       arc        edge in slew ns  wire ns  load pF derate delay ns arrival ns
  clock_root8101                               clkbuf_16  A->X       ^       0.24172  0.00028  0.35542  1.000  0.44273    0.44301
  clock_hub8056                                clkbuf_16  A->X       ^       0.87942  0.37512  0.05870  1.000  0.57366    1.39178
  clock_pad8118                                clkbuf_2   A->X       ^       0.13078  0.00389  0.00886  1.000  0.23361    1.62929
  clock_branch8017                             clkbuf_16  A->X       ^       0.09260  0.00028  0.18505  1.000  0.40402    2.03358
  clock_pad8242                                clkbuf_2   A->X       ^       0.30011  0.02689  0.00917  1.000  0.30705    2.36752
  clock_tap7952                                clkbuf_16  A->X       ^       0.09663  0.00031  0.11585  1.000  0.34390    2.71173
  clock_leaf7677                               clkbuf_4   A->X       ^       0.19904  0.00361  0.02050  1.000  0.34159    3.05693
  u_slice_loader.bank_odd_csb$_DFF_PN1_        sdfstp_2   CLK->Q     v       0.12284  0.00056  0.03834  1.000  0.83268    3.89017
  load_slew4908                                clkbuf_4   A->X       v       0.18293  0.00167  0.08930  1.000  0.50343    4.39527
  _4161_                                       buf_1      A->X       v       0.31652  0.02169  0.00292  1.000  0.26635    4.68331
  output4858                                   buf_4      A->X       v       0.05445  0.00008  0.02232  1.000  0.27511    4.95850

  layout, clk to scan_out[3]: 4.95939 ns
  model, late cell_fall at that point: 4.96362 ns (interpolation bound 1.27 ps)
  model minus layout: +4.23 ps

  generator and timer in one session of each variant, at the tables' second clock slew and first load
  variant                           model ns  timer ns  late ps  early ps   late ps, all arcs of the clock
  as_views                           4.89984   4.89512    +4.72     -0.74     -0.00 to +4.72, median +3.07
  without_derates                    4.89984   4.89512    +4.72     -0.74     -0.00 to +4.72, median +3.07
  ideal_clock                        1.78826   1.78826    -0.01     -0.01     -0.01 to +3.00, median +0.00
  ideal_clock_with_slew              1.84498   1.84498    +0.00     +0.00     -0.01 to +3.01, median +0.00
  clock_wires_without_resistance     4.62299   4.62289    +0.10     -0.17     +0.09 to +4.13, median +1.70
  root_net_without_resistance        4.63100   4.63090    +0.10     -0.17     +0.09 to +4.33, median +2.18

  clock tree: the model's max_clock_tree_path of clk 3.24133 ns, the timer's latest register clock pin 3.24133 ns (u_slice_loader.occupancy_slot[0].occupancy_row[0].occupancy_half[1].bits[41]$_DFF_PN0_/CLK), +0.00 ps

The passing arc of the area derivative, m_axi_awaddr[31] late rise of trencher_vr_a1::

  trencher_vr_a1 func ss_100C_1v60: m_axi_awaddr[31] late rise, clock slew 0.2407 ns, load 0.0200 + 0.00263 pF

  stage                                        cell       arc        edge in slew ns  wire ns  load pF derate delay ns arrival ns
  clock_root6879                               clkbuf_16  A->X       ^       0.24127  0.00028  0.20067  1.000  0.49162    0.49189
  clock_hub6874                                clkbuf_16  A->X       ^       0.31992  0.02071  0.03655  1.000  0.35445    0.86706
  clock_pad6898                                clkbuf_2   A->X       ^       0.09139  0.00183  0.00932  1.000  0.21821    1.08710
  clock_branch6835                             clkbuf_16  A->X       ^       0.09604  0.00033  0.21702  1.000  0.43248    1.51990
  clock_tap6708                                clkbuf_16  A->X       ^       0.35070  0.04133  0.11589  1.000  0.45464    2.01587
  clock_leaf5991                               clkbuf_16  A->X       ^       0.20011  0.00301  0.08306  1.000  0.35558    2.37446
  u_frame_writer.aw_start[28]$_DFFE_PP_        sdfxtp_1   CLK->Q     ^       0.15286  0.00183  0.00787  1.000  0.71933    3.09563
  rebuffer958                                  buf_2      A->X       ^       0.13748  0.00021  0.06181  1.000  0.51981    3.61564
  output4986                                   clkbuf_1   A->X       ^       0.47628  0.00348  0.02263  1.000  0.54222    4.16133

  layout, clk to m_axi_awaddr[31]: 4.16221 ns
  model, late cell_rise at that point: 4.16323 ns (interpolation bound 1.20 ps)
  model minus layout: +1.02 ps

  generator and timer in one session of each variant, at the tables' second clock slew and first load
  variant                           model ns  timer ns  late ps  early ps   late ps, all arcs of the clock
  as_views                           3.89536   3.89330    +2.06     -0.73     -0.00 to +3.84, median +1.86
  without_derates                    3.89536   3.89330    +2.06     -0.73     -0.00 to +3.84, median +1.86
  ideal_clock                        1.45342   1.45251    +0.91     +0.00     -0.01 to +1.58, median +0.51
  ideal_clock_with_slew              1.52505   1.52414    +0.91     +0.00     -0.01 to +2.06, median +0.56
  clock_wires_without_resistance     3.86798   3.86592    +2.06     -0.70     -0.00 to +3.84, median +1.86
  root_net_without_resistance        3.88637   3.88431    +2.06     -0.70     -0.00 to +3.84, median +1.87

  clock tree: the model's max_clock_tree_path of clk 2.64947 ns, the timer's latest register clock pin 2.64947 ns (u_skip_engine.opaque[305]$_DFFE_PP_/CLK), -0.00 ps

Decided: the 3 to 4 ps arise on the clock root's net. In trencher_vr_p1 the
root drives 24 hubs, among them those of the gated branches, over about 1 mm
(0.355 pF), and the slew reaches 0.876 to 0.879 ns at the hubs of the traced
arcs. The generator times that net later than the timer on the late side and
earlier on the early side: without its resistance the shift arc's excess falls
from +4.72 to +0.10 ps, the func arc's from +4.37 to +1.70 ps (the 1.6 ps left
stay with an ideal clock, in the data path) and every early arc's from -0.74
to -0.17 ps. In trencher_vr_a1 the root drives 4 hubs (0.201 pF, 0.320 ns at the
hub), and without its resistance nothing changes. The generator's maximum
clock tree path equals the timer's latest register clock pin to 0.01 ps on
both revisions, and that register sits behind an occupancy gate, so the gated
branches are seen alike. The generator takes no option that bears on this,
and removing the derates changes nothing, so the views are rebuilt as before.

Model check
-----------

``make check-models`` on the nine levels' views with the late allowance of
0.2% of the arc: every level passes in both modes at the three corners
(0 faults). ``python3 scripts/model_excess.py`` on each level's check output
gives how far the late arcs lie above the layout (largest picoseconds and
largest share of its own arc), how far the worst lies beyond the bound
without the allowance, and the least margin of any compared arc with it::

  level                mode  corner        late arcs  above ps  share % beyond bound ps beyond share %  arc                      margin ps  arc of the least margin
  trencher_vr          func  ss_100C_1v60         24      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr          func  tt_025C_1v80         24      +2.0    0.078            -1.3         -0.047  scan_out[0] fall               2.9  s_axis_tdata[0] hold rise
  trencher_vr          func  ff_n40C_1v95         24      +1.1    0.093            -2.1         -0.144  s_axis_tready rise             2.4  m_axi_awready setup fall
  trencher_vr          shift ss_100C_1v60         36      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr          shift tt_025C_1v80         36      +2.4    0.087            -0.7         -0.025  scan_out[6] fall               2.7  scan_in[2] setup fall
  trencher_vr          shift ff_n40C_1v95         36      +1.1    0.093            -1.6         -0.095  scan_out[5] rise               2.4  m_axi_awready setup fall
  trencher_vr_eco      func  ss_100C_1v60         24      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_eco      func  tt_025C_1v80         24      +2.0    0.073            -1.3         -0.047  scan_out[0] fall               2.9  m_axi_wready setup rise
  trencher_vr_eco      func  ff_n40C_1v95         24      +1.4    0.093            -1.8         -0.087  m_axi_wdata[0] rise            2.3  m_axi_awready setup fall
  trencher_vr_eco      shift ss_100C_1v60         36      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_eco      shift tt_025C_1v80         36      +2.4    0.087            -0.7         -0.025  scan_out[6] fall               2.7  scan_in[2] setup fall
  trencher_vr_eco      shift ff_n40C_1v95         36      +1.4    0.093            -1.6         -0.095  scan_out[5] rise               2.3  m_axi_awready setup fall
  trencher_vr_90       func  ss_100C_1v60         24      +3.3    0.084            -1.4         -0.038  m_axi_wvalid fall              3.0  s_axis_tdata[63] setup rise
  trencher_vr_90       func  tt_025C_1v80         24      +1.5    0.078            -1.6         -0.083  m_axi_bready fall              2.8  ring_in_valid hold rise
  trencher_vr_90       func  ff_n40C_1v95         24      +1.1    0.081            -2.0         -0.148  m_axi_wdata[63] rise           2.4  m_axi_awready hold fall
  trencher_vr_90       shift ss_100C_1v60         36      +3.3    0.084            -1.4         -0.038  m_axi_wvalid fall              2.7  scan_in[1] setup rise
  trencher_vr_90       shift tt_025C_1v80         36      +2.2    0.090            -0.9         -0.037  scan_out[6] fall               2.7  scan_in[2] setup fall
  trencher_vr_90       shift ff_n40C_1v95         36      +1.8    0.099            -0.8         -0.044  scan_out[1] fall               2.4  m_axi_awready hold fall
  trencher_vr_f1       func  ss_100C_1v60         24      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_f1       func  tt_025C_1v80         24      +2.0    0.078            -1.3         -0.047  scan_out[0] fall               2.9  s_axis_tdata[0] hold rise
  trencher_vr_f1       func  ff_n40C_1v95         24      +1.1    0.093            -2.1         -0.144  s_axis_tready rise             2.4  m_axi_awready setup fall
  trencher_vr_f1       shift ss_100C_1v60         36      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_f1       shift tt_025C_1v80         36      +2.4    0.087            -0.7         -0.025  scan_out[6] fall               2.7  scan_in[2] setup fall
  trencher_vr_f1       shift ff_n40C_1v95         36      +1.2    0.093            -1.6         -0.095  scan_out[5] rise               2.4  m_axi_awready setup fall
  trencher_vr_eco_f1   func  ss_100C_1v60         24      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_eco_f1   func  tt_025C_1v80         24      +2.0    0.073            -1.3         -0.047  scan_out[0] fall               2.9  m_axi_wready setup rise
  trencher_vr_eco_f1   func  ff_n40C_1v95         24      +1.4    0.085            -1.8         -0.087  m_axi_wdata[0] rise            2.3  m_axi_awready setup fall
  trencher_vr_eco_f1   shift ss_100C_1v60         36      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_eco_f1   shift tt_025C_1v80         36      +2.4    0.087            -0.7         -0.025  scan_out[6] fall               2.8  scan_in[2] setup fall
  trencher_vr_eco_f1   shift ff_n40C_1v95         36      +1.4    0.085            -1.6         -0.095  scan_out[5] rise               2.3  m_axi_awready setup fall
  trencher_vr_m1       func  ss_100C_1v60         24      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_m1       func  tt_025C_1v80         24      +2.0    0.083            -1.3         -0.047  scan_out[0] fall               2.9  s_axis_tdata[0] hold rise
  trencher_vr_m1       func  ff_n40C_1v95         24      +1.1    0.093            -2.1         -0.143  s_axis_tready rise             2.4  m_axi_awready setup fall
  trencher_vr_m1       shift ss_100C_1v60         36      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_m1       shift tt_025C_1v80         36      +2.4    0.087            -0.7         -0.025  scan_out[6] fall               2.7  scan_in[2] setup fall
  trencher_vr_m1       shift ff_n40C_1v95         36      +1.1    0.093            -1.6         -0.094  scan_out[5] rise               2.4  m_axi_awready setup fall
  trencher_vr_eco_m1   func  ss_100C_1v60         24      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_eco_m1   func  tt_025C_1v80         24      +2.0    0.073            -1.3         -0.047  scan_out[0] fall               2.9  m_axi_wready setup rise
  trencher_vr_eco_m1   func  ff_n40C_1v95         24      +1.4    0.093            -1.8         -0.086  m_axi_wdata[0] rise            2.3  m_axi_awready setup fall
  trencher_vr_eco_m1   shift ss_100C_1v60         36      +3.5    0.087            -0.9         -0.018  scan_out[0] fall               2.8  scan_in[0] setup rise
  trencher_vr_eco_m1   shift tt_025C_1v80         36      +2.4    0.087            -0.7         -0.025  scan_out[6] fall               2.7  scan_in[2] setup fall
  trencher_vr_eco_m1   shift ff_n40C_1v95         36      +1.4    0.093            -1.6         -0.094  scan_out[5] rise               2.3  m_axi_awready setup fall
  trencher_vr_a1       func  ss_100C_1v60         24      +3.3    0.084            -1.3         -0.030  scan_out[0] fall               3.0  scan_in[0] setup rise
  trencher_vr_a1       func  tt_025C_1v80         24      +1.8    0.077            -1.3         -0.056  scan_out[0] fall               2.8  m_axi_bvalid setup rise
  trencher_vr_a1       func  ff_n40C_1v95         24      +1.4    0.103            -1.2         -0.089  m_axi_awvalid fall             2.4  m_axi_awready hold fall
  trencher_vr_a1       shift ss_100C_1v60         36      +3.3    0.084            -1.2         -0.027  scan_out[5] fall               2.8  scan_in[1] setup rise
  trencher_vr_a1       shift tt_025C_1v80         36      +2.1    0.094            -1.0         -0.045  scan_out[4] fall               2.8  m_axi_bvalid setup rise
  trencher_vr_a1       shift ff_n40C_1v95         36      +1.7    0.103            -0.9         -0.053  scan_out[6] fall               2.4  m_axi_awready hold fall
  trencher_vr_p1       func  ss_100C_1v60         24      +6.3    0.118            +1.3          0.028  m_axi_awaddr[31] rise          2.7  m_axi_wready setup rise
  trencher_vr_p1       func  tt_025C_1v80         24      +2.2    0.091            -2.8         -0.114  s_axis_tready fall             2.9  m_axi_wready setup fall
  trencher_vr_p1       func  ff_n40C_1v95         24      +1.8    0.106            -1.4         -0.089  m_axi_wvalid rise              2.4  m_axi_wready hold fall
  trencher_vr_p1       shift ss_100C_1v60         36      +6.3    0.118            +1.3          0.028  m_axi_awaddr[31] rise          2.7  m_axi_wready setup rise
  trencher_vr_p1       shift tt_025C_1v80         36      +2.2    0.091            -2.8         -0.114  s_axis_tready fall             2.8  scan_in[1] setup rise
  trencher_vr_p1       shift ff_n40C_1v95         36      +1.8    0.106            -1.4         -0.089  m_axi_wvalid rise              2.4  m_axi_wready hold fall
  largest share of the arc beyond the floor and interpolation bound: 0.028% (trencher_vr_p1 func ss_100C_1v60 m_axi_awaddr[31] rise, +1.3 ps)

``make test-check-models``: all ten damaged models fail, each on its fault
alone; the two new cases fail as::

  FAIL func ss_100C_1v60 m_axi_awaddr[31] late rise: model 4.4450 ns, layout 4.4329 ns, +12.1 ps beyond -3.1/+11.9 ps
  FAIL func ss_100C_1v60 m_axi_awaddr[31] late rise: model 4.4213 ns, layout 4.4329 ns, -11.6 ps beyond -3.1/+11.9 ps

SRAM port clocks
----------------

``make port-clocks-p1`` (14 s)::

  none, each of the twelve runs     -                                                  18 watched, 0 edges, BENCH PASS
  u_line0_even port-1 test enable   trencher_vr_tb.dut.u_line0_even.u_sram.u_port_clocks.clk1   18, 501, BENCH FAIL
  u_bank_even port-0 enable at 1    trencher_vr_tb.dut.u_bank_even.u_sram.u_port_clocks.clk0    18, 501, BENCH FAIL
  port_clocks PASS: the monitor passes the revision's RTL in all 12 runs and fails on each damaged gate, on its port alone

``make p1-function`` twice. The first try had the monitor in the revision's
sign-off bench: bench, coverage and mutants passed, and the draw caught the
port gate mutant (number 11, the test enable of u_line0_even.u_gate1 at 1) in
the dense_sparse run, but the design check failed on
``bench/inside: the bench reaches inside the design (bind
sky130_sram_1kbyte_1rw1r_32x256_8)``, and the lock check on the derivative's
limits file, not yet copied. With the monitor moved to a bench copy of its
own and the limits file copied, lock, design, coverage, bench and mutants
pass: 28 of 30 mutants caught over all modules and 19 of 20 in control logic,
with the survivors 11 (the port gate's test enable), 23 (resampler
capture_valid without reset) and 101 (line_buffer slot 2 never marked
finished).
