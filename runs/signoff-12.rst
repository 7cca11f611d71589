signoff-12: nine levels from a clean checkout, with the late allowance and the port clock check
===============================================================================================

``make THREADS=8 SIGNOFF_FLAGS=--record signoff`` (SIGNOFF_CORES 5) on a clean
clone of commit a59273c, with build/ linked to an empty cache folder. The run
rebuilt all nine levels to GDS, ran sign-off on each with ``--record``, three
at a time, then the project's own checks on each layout with their failing
inputs, the power records, duty runs and gating record, the revision's proofs
against m1, the revision's SRAM port clock check, check-except,
check-released, the warp rate of each RTL, the hand-off views of all nine
levels and make check-models. It took 171 min 31 s and ended with exit 0. The
machine ran other work beside it (the wide derivative's placements at four
threads), so the time is not that of an idle machine.

::

  SIGNOFF PASS trencher_vr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_90: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_f1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_f1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_m1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_eco_m1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_a1: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS trencher_vr_p1: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone did not lie beside the locked files, so sign-off's lock item found
nothing to compare and was not applicable. ``signoff run signoff/<level>.toml
--only lock`` in a clean clone of the same commit beside the locked files
passed on all nine levels (3 of 3 items each). The record wrote no change to
runs/signoff.csv: every level's figures came out as committed, trencher_vr_p1's
those of signoff-11. check-released found all 24 checksums of releases 1.0 to
1.5 equal, so every layout is byte for byte the released one.

Own checks
----------

Every own check of every layout passed, and every failing input failed as it
must. On trencher_vr_p1::

  PASS utilization/placed 66.21% in trencher_vr_p1.def, filler and decap left out
  clk  ss_100C_1v60  8240  2.799  3.266  0.467  3.070  237  -0.213 u_frame_writer.aw_start[22]$_DFFE_PP_
  clock gates of clk: 82, on the nets of 24 hubs
  check_clocks: every clock within the limits
  scan shift passed
  farthest register u_skip_engine.staged_lane0\[102\]$_DFF_P_, 221.5 um from spare_09_dff (centres, Manhattan)
  port_clocks PASS: the monitor passes the revision's RTL in all 12 runs and fails on each damaged gate, on its port alone

Model check
-----------

make check-models passed on all nine levels in both modes at the three corners
(0 faults), with the late allowance of 0.2% of the arc. The check's output
equals that of run p1-3 (``python3 scripts/model_excess.py`` on both gives the
same table), and the least margin of any compared arc is 2.3 to 2.4 ps on every
level. The least margin of a late arc above the layout is 3.9 ps on
trencher_vr_a1 (m_axi_awvalid fall at ff) and 4.6 ps on trencher_vr_p1
(m_axi_wvalid rise at ff)::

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

Decided: the revision's timing model check passes, and its pending row is
removed. All nine levels are signed off in full on commit a59273c.
