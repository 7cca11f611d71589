signoff-1: first whole sign-off run
===================================

The first whole run of ``signoff run signoff/trencher_vr.toml`` in both modes,
on the layout of layout-1 (clock tree of cts-1, routed with no router
violation) and the RTL of commit 3d11ee8 with the table-queue hold fix. It took
25 minutes at 6 cores. Of 34 checks, 25 passed, four are not applicable, one
is open on the pending list, and four failed::

  FAIL  structure    fail constant_output: 12 constant outputs not listed under [[allow]] ...
  FAIL  antenna      fail nets: 10 nets break an antenna rule: net1978 on met4 at u_line_buffer._1305_/A
                     (ratio 3544.01, at most 3486.68), net1992 on met4 at u_line_buffer.line_addr0[1]$_DFF_P_/D ...
  FAIL  drc          fail rule/npc.2: 3 of 'npc.2 : min. npc spacing ...' at (2013.50, 199.82),
                     (1160.20, 808.94), (85.18, 1910.96)
  OPEN  goals        fail bench_samples_per_cycle: 1.9996 (at least 2)
  ERROR record       runs/signoff.csv has no row for trencher_vr

Diagnosis and fixes
-------------------

Structure. The twelve constant outputs are the AW bits that the Interface
chapter fixes (AWADDR[2:0], AWSIZE, AWBURST, AWLEN[7:4]). They are listed under
``[[allow]]`` with that reason.

Antenna. The flow repaired antennas on the global routes only, and its own
check after detailed routing passed, while sign-off found ten long met4 nets
into the line SRAMs' address flops 2 to 3% over their ratio. The repair is now
repeated on the detailed wires with the same 30% margin, followed by another
detailed route.

DRC. Each marker lies between a zero-drive cell (and2_0, o21ai_0) and a decap or
an abutting cell in the next row. The seven zero-drive cells of the library are
now barred in every step.

Goals. The workload measures 18,576 lane samples in 9,290 fed cycles. Every fed
cycle issues a pair except the two in which the first row pair's mask is built
after the skip engine was idle. The item stays open with that reason.

Record. The next whole run is made with ``--record``.

Figures
-------

============================ ==================== =========================
Figure                       Value                Limit
============================ ==================== =========================
setup slack, worst           +1.992 ns            0
hold slack, worst            +0.113 ns            0
clock latency (sign-off)     3.985 ns             3.5 (project's check)
clock skew (sign-off)        0.518 ns             0.6
port skew (sign-off)         0.235 ns             0.38
power, workload              121.3 mW             none
synthesized cells            36,798               74,000 planned ceiling
cell area                    506,740 µm²          none
coverage                     lines and branches   90%
mutants                      caught               85% and 70%
============================ ==================== =========================

The checks lock, design, size, bench, crossings, coverage, parasitics,
electrical, slack, corners, grid, placement, constrained, clocks, exceptions,
sdc, equiv, power, macros, routing, ir, gatesim, rtl, mutants and lvs passed.
The IR drop and power figures rest on the SRAMs counted at 5 mW each and on a
typical-only SRAM view, so they are estimates. The clock latency is over the
specification's 3.5 ns, which sign-off's clocks check does not bound and the
project's ``make check-clocks`` does.
