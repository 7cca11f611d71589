Runs
====

Each run that decided something has its own record in this folder. Slacks are
for the functional mode at ss_100C_1v60 (setup) and the worst corner (hold).
Overflow is that of the first global route, and the router's count is the
violations left after detailed routing.

========== ======================== ============ ========== ======== ============ ================ ======== ================= ==========================================
Run        Commit or RTL state      Stage        WNS        TNS      Worst hold   Overflow         Router   Cell area         Note
========== ======================== ============ ========== ======== ============ ================ ======== ================= ==========================================
synth-1    RTL fc38503784d7         placement    0          0        +0.456 ns    not routed       n/a      341,201 µm²       die and slew limit set; ideal clocks
route-1    86e0795, units in work   route        -0.120 ns  n/a      +0.030 ns    308 to 1 track   2 to 0   n/a               layer adjustments; clk pin off the die
cts-1      B, C and D (see record)  route        0          0        +0.092 ns    3 tracks         0        n/a               insertion 3.48 to 5.14 ns by setting
layout-1   3d11ee8, 12920228125a    GDS          0          0        +0.113 ns    18 tracks        0        506,744 µm²       insertion 3.987 ns against 3.5
cts-2      12920228125a, 993660f    GDS          0          0        +0.083 ns    13 tracks        0        498,771 µm²       own clk tree, insertion 2.893 ns
signoff-1  3d11ee8                  sign-off     0          0        +0.113 ns    18 tracks        0        506,740 µm²       25 pass; structure, antenna, npc.2 fail
synth-2    f4e8d3e                  placement    0          0        +0.490 ns    not routed       n/a      395,886 µm²       36,233 cells; LANES 2
signoff-2  ab70968                  sign-off     0          0        +0.083 ns    13 tracks        0        498,771 µm²       27 pass; antenna fails on kit LEF
signoff-3  2202265                  sign-off     0          0        +0.107 ns    9 places         0        496,730 µm²       28 pass; only the throughput goal open
signoff-4  bbf6227, clean clone      sign-off     0          0        +0.107 ns    9 places         0        496,730 µm²       SIGNOFF PASS, 29 pass
eco-1      signoff-3 layout, ECO    ECO GDS      0          0        +0.106 ns    incremental      0        n/a               131 cells moved, frozen placement fails
eco-2      signoff-3 layout, ECO    ECO GDS      0          0        +0.106 ns    incremental      0        498,110 µm²       278 cells changed (0.66%), frozen passes
signoff-5  1decbd6, clean clone      sign-off     0          0        +0.106 ns    9 places         0        498,110 µm²       SIGNOFF PASS on both revisions
rel-1.0    3d8c986, release bars    sign-off     0          0        +0.106 ns    9 places         0        498,110 µm²       --release passes on both revisions
grade-1    79b4363, grade netlist   placement    -0.736 ns  -13.491  n/a          not routed       n/a      2,115,776 µm²     synthesis at 11.1 ns; base netlist -1.620 ns
grade-2    d9a66a4, grade layouts   route        0          0        -0.016 ns    65 places        0        n/a               pins as in the base's routed layout
grade-3    d9a66a4, grade layouts   route        0          0        +0.123 ns    65 places        0        n/a               repair margins 0.2 and 0.15 ns, +0.792 ns
grade-4    grade layouts, working   sign-off     0          0        +0.106 ns    65 places        0        505,982 µm²       29 pass, record open without --record
signoff-6  489aedb, clean clone      sign-off     0          0        +0.106 ns    65 places        0        505,982 µm²       SIGNOFF PASS on all three levels (grade row)
rel-1.1    f799b2f, release bars    sign-off     0          0        +0.106 ns    65 places        0        505,982 µm²       --release passes on all three levels (grade row)
skew-1.1   f799b2f, release layout  sign-off     0          0        +0.106 ns    65 places        0        505,982 µm²       grade-skew: clk skew 0.589 ns against 0.518
f1-1       working copy (f1)        sign-off     0          0        +0.107 ns    ECO route        0        502,860 µm²       trencher_vr_f1: electrical, frozen fail
f1-2       c93fee0, working copy    sign-off     0          0        +0.106 ns    ECO route        0        503,462 µm²       both f1 levels: all but the record pass
signoff-7  676aa73                  sign-off     0          0        +0.106 ns    as signoff-6     0        503,462 µm²       SIGNOFF PASS on all five levels
rel-1.2    e00a1c2, release bars    sign-off     0          0        +0.106 ns    as signoff-7     0        503,462 µm²       --release passes on both f1 levels
m1-1       1a1f9d2, m1 layouts      m1 GDS       0          0        +0.085 ns    branches only    0        n/a               both m1 levels, own checks pass
m1-2       c4da18b, f1 bench        sign-off     0          0        +0.106 ns    branches only    0        503,462 µm²       layout checks pass; li1 contacts, bench fail
ci-1.3     fc0eddc, clean clone     CI           n/a        n/a      n/a          n/a              n/a      n/a               ci passes in 17 min 37 s, chains in parallel
signoff-8  54c25af, clean clone     sign-off     0          0        +0.106 ns    as signoff-7     0        503,462 µm²       PASS on five levels, OPEN on both m1 (li1)
rel-1.3    db3d0a3, release bars    sign-off     0          0        +0.106 ns    as signoff-8     0        503,462 µm²       FAIL on both m1 levels: li1 open, rest pass
m1-3       05be725, frozen only     sign-off     n/a        n/a      n/a          as signoff-8     n/a      n/a               tool rows tried again: li1 open as before
ci-1.4     45fd6e5, clean clone     CI           n/a        n/a      n/a          n/a              n/a      n/a               ci passes in 16 min 56 s; m1 held to release 1.3
rel-1.3.1  ff7082d, release bars    sign-off     0          0        +0.106 ns    as signoff-8     0        503,462 µm²       li1 contacts listed: --release passes on both m1
a1-1       working copy (a1)        global route 0 (placed) n/a      +0.311 ns    5,385 to 1 track 0        n/a               23 floorplans of the derivative; the last chosen
a1-2       4864b67, a1 layout       sign-off     0          0        +0.076 ns    1 track          0        503,947 µm²       a1: all but the record pass; port buffer miss
ci-1.5     60d452c, 6a650b1         CI           n/a        n/a      n/a          n/a              n/a      n/a               ci passes in 31 min 0 s, then 18 min 35 s
signoff-9  4cdf95f, clean clone     sign-off     0          0        +0.076 ns    as a1-1          0        503,947 µm²       SIGNOFF PASS on all eight levels (a1 row)
rel-1.4    6a650b1, release bars    sign-off     0          0        +0.076 ns    as a1-1          0        503,947 µm²       --release passes on trencher_vr_a1
a1-3       a339934, a1 repeaters    GDS          0          0        +0.072 ns    6 tracks         0        n/a               a1: repeaters on three scan inputs; own checks pass
signoff-10 a339934, clean clone     sign-off     0          0        +0.079 ns    as a1-3          0        504,344 µm²       SIGNOFF PASS on all eight levels; a1 checksums renewed
ci-1.6     420b1eb, ca5a362         CI           n/a        n/a      n/a          n/a              n/a      n/a               ci passes in 16 min 55 s, 20 min 4 s, 20 min 22 s
rel-1.4.1  ca5a362, release bars    sign-off     0          0        +0.079 ns    as a1-3          0        504,344 µm²       --release passes on trencher_vr_a1
power-1    02eb2de, a1 of rel-1.4.1 power        n/a        n/a      n/a          n/a              n/a      n/a               a1: 123.6 mW by kind, unit and duty
p1-1       cb95cfc, 18fcf1b         sign-off     0          0        +0.078 ns    8 tracks         0        494,205 µm²       p1: SRAM gates 109.1 mW, all gates 85.4 mW
p1-2       df09deb, 39e1d42         sign-off     0          0        +0.063 ns    11 tracks        0        492,622 µm²       p1: 29 pass, record open; 10 edges named
ci-1.7     1d4d0ec to c2a345c       CI           n/a        n/a      n/a          n/a              n/a      n/a               ci passes in 22 min 12 s, 17 min 42 s, 19 min 15 s
signoff-11 efdca69, clean clone     sign-off     0          0        +0.063 ns    as p1-2          0        492,622 µm²       SIGNOFF PASS on all nine; p1 model check fails
rel-1.5    6d809a1, release bars    sign-off     0          0        +0.063 ns    as p1-2          0        492,622 µm²       --release passes on trencher_vr_p1
p1-3       66cb728, released views  views        n/a        n/a      n/a          as p1-2          n/a      n/a               model excess on the root net; late allowance 0.2%
signoff-12 a59273c, clean clone     sign-off     0          0        +0.063 ns    as p1-2          0        492,622 µm²       SIGNOFF PASS on all nine; model check passes
rel-1.5.1  a59273c, release bars    sign-off     0          0        +0.063 ns    as p1-2          0        492,622 µm²       --release passes on trencher_vr_p1 (30)
model-w1   961d29e to 61bf2a9       model        n/a        n/a      n/a          n/a              n/a      n/a               released cases unchanged; w1 cases; 27 of 30
w1-1       4b30113 to fe14d49       placement    n/a        n/a      n/a          772 tracks       n/a      n/a               w1: two floorplans, spread chosen
w1-2       e0fda0e to 062ea68       route stage  +0.099 ns  n/a      +0.041 ns    667 gcells       n/a      n/a               w1: tree 3.257 ns; stopped before detailed route
w1-3       fbc832e, w1 build        CI branch    n/a        n/a      n/a          as w1-2          n/a      n/a               w1: ci-w1 passes; mutants 26 of 30
ci-1.8     32a05e1 to c9ff93c       CI           n/a        n/a      n/a          n/a              n/a      n/a               ci passes in 21 min 34 s, then 18 min 2 s
mend-1     d959e59 to 940a0da       GDS          0          0        +0.051 ns    not recorded     0        n/a               all nine laid out from the mended copies
signoff-13 940a0da to ad1bd5a       sign-off     0          0        +0.072 ns    as mend-1        0        496,372 µm²       SIGNOFF PASS on all nine; f1 clocks fail
signoff-14 2c0b7ce, bc7f3fc         sign-off     0          0        +0.023 ns    not recorded     0        500,526 µm²       SIGNOFF PASS on six; p1 shift below a1's
ci-1.9     cbbf329 to eb61d41       CI           n/a        n/a      n/a          n/a              n/a      n/a               fails in ci-w1, then passes in 21 min 53 s, 18 min 37 s
signoff-15 f2ae890, 1f027ee         sign-off     0          0        +0.036 ns    as signoff-14    0        500,889 µm²       SIGNOFF PASS on p1 and three ECO levels
rel-1.6    f2ae890, b70384e         sign-off     0          0        +0.036 ns    as signoff-15    0        500,889 µm²       --release passes on all nine levels
ci-1.10    a83a5d0, clean clone     CI           n/a        n/a      n/a          n/a              n/a      n/a               ci passes in 22 min 30 s; release 1.6 rebuilds
========== ======================== ============ ========== ======== ============ ================ ======== ================= ==========================================

The slacks of route-1 are from the global routes before repair. Those of
cts-1 are from its one tree that met the insertion delay (netlist B, 40 sinks
and 150 µm per cluster, 0.22 ns sink slew). The cell area of synth-1 is that
of synthesis, and that of layout-1 leaves out taps, filler and decap.
