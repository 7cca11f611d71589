# trencher-vr

trencher-vr is the shear-warp volume renderer of a 4D ultrasound console ASIC.
It takes run-length-coded voxel rows on a 64-bit AXI4-Stream, resamples and
classifies them in two lanes, composites them front to back into an
intermediate scanline, warps each pair of finished scanlines into a screen
band and writes it to frame memory through a 64-bit AXI4 write master. A
16-bit control ring on its own 20 MHz clock carries the registers and the
classification table. The block is hardened flat in sky130 (sky130_fd_sc_hd)
at 78 MHz (12.8 ns) with nine 256x32 SRAMs on an L-shaped outline.

![routed layout of trencher_vr](runs/signoff-13.png)

Nine levels ship, in five families. trencher_vr is the base block.
trencher_vr_eco is the pin and budget ECO made from the routed trencher_vr
database: the frame-memory pins move to the east edge of the lower leg, and the
voxel-stream and frame-memory budgets become 6.4 ns and 6.7 ns
([picture](runs/signoff-13-eco.png), run signoff-13). trencher_vr_90 is the speed grade at 90 MHz
(11.1 ns), with the base's pins, outline, macro placement and grid and the
same port budgets in ns, which renders 180 Msamples/s
([picture](runs/signoff-13-grade.png), run signoff-13). Its RTL is a copy of
`rtl/` with the mend and the patches of its folder `trencher_vr_90/`, of which
there are none: it met 11.1 ns with synthesis against its own clock and the
flow's repair margins.
trencher_vr_f1 and trencher_vr_eco_f1 are the functional ECO f1 on the routed
databases of trencher_vr and trencher_vr_eco: STATUS[3] (write error) and
spare cells for a later fix in the interconnect alone
([picture](runs/signoff-14-f1.png), run signoff-14). trencher_vr_m1 and trencher_vr_eco_m1 are
the metal-only ECO m1 on the routed databases of the f1 levels: CTRL[1] (hold
on write error) made from nine of those spares, with every cell of the f1 base
layers in its place and only mcon, met1, via, met2, via2 and met3 changed
([picture](runs/signoff-14-m1.png), [changed shapes](runs/signoff-14-m1-changes.png),
run signoff-14). The RTL and testbench of the f1 and m1 levels are copies with
the patches of `eco/f1/` and `eco/m1/` and the mend, while `rtl/` and `tb/`
stay those of the released levels. trencher_vr_a1 is the area
derivative: the function of trencher_vr_m1, from the same patched copy of the
RTL, hardened on its own on an L of 2,110.02 x 2,118.88 µm (4,470,879 µm², 26%
below trencher_vr) with trencher_vr's notch, pin edges and pin order, at 65.08%
over the L at the floorplan ([picture](runs/signoff-14-a1.png), run
signoff-14). Its floorplan script, settings and
spare stage live in `trencher_vr_a1/`. trencher_vr_p1 is the power revision:
the function, die, pins, macro placement, grid and spare stage of
trencher_vr_a1, with a clock gate on each of the 18 SRAM ports and on 61
register groups that load in less than about half of the workload's cycles,
at 86.1 mW on the workload against trencher_vr_a1's 123.4 mW
([picture](runs/signoff-15-p1.png) from run signoff-15, [congestion](runs/signoff-14-p1-congestion.png)
of the first global route from run signoff-14, which signoff-15 reproduces). Its RTL patches, tree, route and recovery scripts and settings
live in `trencher_vr_p1/`.

Every level that ships is built from a copy of the RTL and the bench with the
mend of the stream framing, the beat after a source gap, STATUS[1] after a ring
reset and the ring-reset crossings applied last (`mend/`; the changes and their
reasons in `runs/rtl-changes.rst`, the checks before and after in run mend-1).
`rtl/` and `tb/` stay as released. The mended copies pass the twelve bench runs
and the mend's own five runs (`make mend-tests`), which fail on the RTL as
released (`make test-mend-tests`), and the crossings' structure is checked on
every level's synthesized netlist (`make reset-cut`, `reset-cut-levels`), which
fails on the released RTL (`make test-reset-cut`). Every level was laid out
again from its mended copy by its own flow or ECO scripts: trencher_vr takes its
outline and pins from `flow/trencher_vr_pins.def`, written from the released
layout, so every level keeps the released pin coordinates, and trencher_vr_a1
and trencher_vr_p1 keep the released die of 2,110.02 x 2,118.88 µm. The m1
connection edits (`eco/m1/patch.txt`) were mapped onto the new f1 netlist, and
`make m1-equivalence` proves the final m1 netlist equal to the mended m1 RTL.

Sign-off ended SIGNOFF PASS on all nine levels, each run with `--record`:
trencher_vr, trencher_vr_eco and trencher_vr_90 in run signoff-13, and
trencher_vr_f1, trencher_vr_eco_f1, trencher_vr_m1, trencher_vr_eco_m1,
trencher_vr_a1 and trencher_vr_p1 in run signoff-14, and trencher_vr_p1,
trencher_vr_eco, trencher_vr_f1 and trencher_vr_eco_f1 again in run
signoff-15, after the power revision's setup repair in shift and the ECO
shares' division by the mended starts. Their layouts there are those that main
builds: signoff-13's own checks failed on the f1 levels'
ring_clk skew (0.941 ns), since the f1 ECO had joined its new register to a
clock gate's leaf; it now joins the nearest flip-flop's leaf (0.136 ns, the
base's), and the area derivative, whose die the mended netlist had widened by
three sites, keeps the released width. The project's own checks then passed on
all nine final layouts, the views' model check among them (signoff-14, and
signoff-15 for trencher_vr_p1).

Release 1.6, the commit that adds run record release-1.6, holds these nine
layouts: `signoff run --release` ended SIGNOFF PASS on every level, and `make
check-released` compares each level's synthesized netlist, final netlist and
final DEF with runs/release-1.6.sha256. trencher_vr_w1 is not in it.

Releases 1.0 to 1.5.1 hold the layouts from before the mend. Release 1.5.1 is
commit a59273c (run release-1.5.1), release 1.5 commit 6d809a1, release 1.4.1
commit ca5a362, release 1.4 commit 6a650b1, release 1.3.1 commit ff7082d,
release 1.3 commit db3d0a3, release 1.2 commit e00a1c2, release 1.1 commit
f799b2f and release 1.0 commit 3d8c986, each with its run record in `runs/`.
Main no longer rebuilds them. At commit c7890df, the last before the mend,
every level rebuilds to its release's synthesized netlist, final netlist and
final DEF, which `make check-released` held by checksum there against the
checksum files of those releases. The ECO scripts and the m1 connection edits as they
stood for those releases run at that commit too.

CI took 22 min 30 s on a clean clone of a83a5d0 (run ci-1.10), 2 min 30 s
over its 20-minute aim, and that clone's build gave all 24 files of release
1.6 byte for byte. Before that it took 18 min 37 s on a clean clone of eb61d41
and 21 min 53 s on one of febfff0 (run ci-1.9), with the mend's bench runs and
the reset-cut checks and their failing inputs added to the work of ci-1.8
(18 min 2 s). The first try failed in
the wide derivative's floorplan check, whose chain-end item took a flop that
feeds a synthesized inverter for a synchroniser's first stage; the check now
looks through buffers and inverters. .ci/run stops at the start with less than
16 GB free for the build (ci-1.6).

The RTL is frozen at commit 26de0be. Later RTL changes, the mend among them,
and their reasons are listed in `runs/rtl-changes.rst`.

## Targets and results

Figures come from the runs named in the last column of each table, recorded in
`runs/`. signoff-8 is the whole sign-off of all seven levels from a clean
checkout of commit 54c25af, with the project's own checks on the same
layouts. The released layouts of signoff-8 are those of releases 1.0, 1.1 and
1.2, byte for byte. signoff-9 rebuilt all eight levels from a clean checkout of
commit 4cdf95f: the seven released layouts byte for byte, with the same
sign-off figures, and trencher_vr_a1 byte for byte as in a1-2. eco-2 records the ECO's channels, grade-1 to grade-4 the
closure of the grade, skew-1.1 the sinks that set the grade's skew, f1-1 and
f1-2 the functional ECO, and m1-1 and m1-2 the metal-only ECO's layouts, own
checks and first sign-off. signoff-13 is the whole sign-off of all nine
levels, laid out again from their mended copies of the RTL (mend-1), with the
project's own checks of the first five levels. signoff-14 signs off again the
six levels that changed after it: both f1 levels and both m1 levels, rebuilt
with the f1 clock join mended, and trencher_vr_a1 and trencher_vr_p1, laid out
again on the released die width. It also holds the project's own checks of
those six layouts, the warp rates, the views and the model check of all nine.
signoff-15 lays trencher_vr_p1 out again with a setup repair under the shift
constraints, which brings its shift setup from +2.352 to +7.065 ns, and signs
off the three ECO levels whose share goals now divide by the mended starts'
placed cells, with the own checks, records and views of trencher_vr_p1.

### trencher_vr, trencher_vr_eco and trencher_vr_90

| Target | Specification | trencher_vr | trencher_vr_eco | trencher_vr_90 | Run |
|---|---|---|---|---|---|
| core clock, setup | 12.8 ns (grade 11.1 ns) at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | +0.713 ns (func), +4.080 ns (shift) | +0.439 ns (func), +4.082 ns (shift) | +0.840 ns (func), +4.743 ns (shift) | signoff-13 |
| setup at tt, ff (func) |  | +4.792 ns, +5.410 ns | +2.930 ns, +3.927 ns | +3.418 ns, +4.204 ns | signoff-13 |
| hold | ss, tt and ff, 0.05 ns uncertainty | +0.315, +0.149, +0.079 ns | +0.315, +0.150, +0.079 ns | +0.370, +0.180, +0.117 ns | signoff-13 |
| ring clock | 50 ns, asynchronous | met in both modes, crossings bounded by 12.8 ns | met in both modes | met in both modes, crossings bounded by 11.1 ns | signoff-13 |
| modes | func, and shift at 40 ns | both timed at ss, tt and ff | both timed at ss, tt and ff | both timed at ss, tt and ff | signoff-13 |
| voxel stream delays | 5.1 ns (ECO 6.4 ns) from the mean clock arrival | met | met | met | signoff-13 |
| frame-memory write channels | 5.1 ns in and out (ECO 6.7 ns, east edge) | met | met, worst +0.439 ns (m_axi_awready) | met | signoff-13 |
| ring ports | 22 ns | met | met | met | signoff-13 |
| blend loop | one cycle, about 9.9 ns of logic at 11.1 ns | one cycle | same netlist | one cycle, 9.436 ns, +0.888 ns | grade-4, signoff-8 |
| clock skew | at most 0.6 ns | 0.612 ns (sign-off's figure, above 0.6 ns, which no sign-off item limits), 0.497 ns at ss (own check) | 0.612 ns (sign-off's figure, above 0.6 ns, which no sign-off item limits), 0.497 ns at ss (own check, equal to the base) | 0.480 ns (sign-off), 0.389 ns at ss (own check) | signoff-13 |
| insertion delay | at most 3.5 ns | 2.708 ns mean (sign-off), 2.761 ns max at ss (own check) | 2.709 ns mean (sign-off), 2.761 ns max at ss (own check) | 2.762 ns mean (sign-off), 2.765 ns max at ss (own check) | signoff-13 |
| port registers | within 3% of the period of the mean (0.38 ns, grade 0.33 ns) at every corner | 0.172 ns (sign-off), 0.122 ns at ss (own check) | 0.171 ns (sign-off), 0.124 ns at ss (own check) | 0.169 ns (sign-off), 0.101 ns at ss (own check) | signoff-13 |
| throughput while fed | 2 samples per cycle, steady state | 2.000000 over 10,836 fed cycles (whole run 1.999742) | same RTL | 2.000000 (whole run 1.999742), 180 Msamples/s | signoff-13 |
| warp rate | 1 pixel per ready cycle in every band | 1.0000 | same RTL | 1.0000 | signoff-14 (`make warp-rate`, `LEVEL=trencher_vr_90 warp-rate`) |
| STATUS[3], write error | set no later than the response can make the core idle; 0 in the released levels | 0 | 0 | 0 | signoff-8, f1-2 |
| starting utilization | 45% | 45.03% over the L at the floorplan, 45.48% placed, 45.90% routed | 45.92% routed | 45.12% at the floorplan, 45.58% placed, 46.11% routed | signoff-13 (without filler and decap) |
| outline | die area at most 6,050,000 µm² | 6,045,348 µm² (2,813.36 x 2,148.80 µm) | unchanged (frozen) | 6,045,348 µm², outline, pins and macros as the base | signoff-13 |
| static IR drop | 3% per rail, SRAMs at 5 mW | 0.065% (estimate) | 0.065% (estimate) | 0.077% (estimate) | signoff-13 |
| layers | signals on met1 to met4 | no signal above met4 | no signal above met4 | no signal above met4 | signoff-13 |
| cells | about 37,000 | 36,385 synthesized, 42,858 placed | 273 changed (0.64% of the base's 42,858 placed cells, limit 4%, signoff-15) | 37,469 synthesized, 43,604 placed | signoff-13 |
| ECO frozen items | tree, macros, other pins, outline | n/a | frozen check passes | n/a | signoff-13 |
| released revisions | unchanged, but for the mend | laid out again from the mended copy; release 1.0's files rebuild at c7890df | the same, release 1.0 | the same, release 1.1 | mend-1 |
| DRC, LVS, antennas | clean | clean | clean | clean | signoff-13 |
| coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | same RTL and bench | 99.7% lines, 99.2% branches | signoff-13 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the status request survivor caught by `make test-reset-cut-free` | same RTL and bench | 29 of 30, 19 of 20 | signoff-13 |
| scan | full scan | 9,088 flops in 8 chains, shift passes | shift passes on the ECO netlist | 9,088 flops in 8 chains, shift passes | signoff-13 |
| hand-off views | routed database, GDS, abstract, func and shift timing models | built, models within tolerance of the layout | built, models within tolerance | built, models within tolerance | signoff-14 (`make handoff`, `make check-models`) |

### f1 levels

| Target | Specification | trencher_vr_f1 | trencher_vr_eco_f1 | Run |
|---|---|---|---|---|
| core clock, setup | 12.8 ns (grade 11.1 ns) at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | +0.710 ns (func), +3.820 ns (shift) | +0.442 ns (func), +3.817 ns (shift) | signoff-14 |
| setup at tt, ff (func) |  | +4.793 ns, +5.410 ns | +2.931 ns, +3.928 ns | signoff-14 |
| hold | ss, tt and ff, 0.05 ns uncertainty | +0.315, +0.149, +0.080 ns | +0.315, +0.149, +0.080 ns | signoff-14 |
| ring clock | 50 ns, asynchronous | met in both modes | met in both modes | signoff-14 |
| modes | func, and shift at 40 ns | both timed at ss, tt and ff | both timed at ss, tt and ff | signoff-14 |
| voxel stream delays | 5.1 ns (ECO 6.4 ns) from the mean clock arrival | met | met (6.4 ns) | signoff-14 |
| frame-memory write channels | 5.1 ns in and out (ECO 6.7 ns, east edge) | met | met (6.7 ns) | signoff-14 |
| ring ports | 22 ns | met | met | signoff-14 |
| blend loop | one cycle, about 9.9 ns of logic at 11.1 ns | same as trencher_vr | same as trencher_vr_eco | grade-4, signoff-8 |
| clock skew | at most 0.6 ns | 0.612 ns (sign-off's figure, above 0.6 ns, which no sign-off item limits); own check at ss: clk 0.497 ns, ring_clk 0.136 ns, both the start's within 10 ps | 0.612 ns (sign-off's figure, above 0.6 ns, which no sign-off item limits); own check at ss: clk 0.497 ns, ring_clk 0.135 ns, both the start's within 10 ps | signoff-14 |
| insertion delay | at most 3.5 ns | 2.709 ns mean (sign-off); own check at ss: clk 2.761 ns max, the start's; ring_clk 2.639 ns, 6 ps above the start's | 2.710 ns mean (sign-off); own check at ss: clk 2.761 ns max, the start's; ring_clk 2.638 ns, 5 ps above the start's | signoff-14 |
| port registers | within 3% of the period of the mean (0.38 ns, grade 0.33 ns) at every corner | 0.172 ns (sign-off), 0.122 ns at ss (own check) | 0.171 ns (sign-off), 0.124 ns at ss (own check) | signoff-14 |
| throughput while fed | 2 samples per cycle, steady state | 2.000000 on the patched bench (whole run 1.999742) | same RTL and bench | signoff-14 |
| warp rate | 1 pixel per ready cycle in every band | 1.0000 on the patched bench | same RTL and bench | signoff-14 (`make warp-rate-f1`) |
| STATUS[3], write error | set no later than the response can make the core idle; 0 in the released levels | checked in all twelve runs of the patched bench, the flag's timing swept over one status word | same RTL and bench | signoff-8, f1-2 |
| starting utilization | 45% | 46.03% placed, 46.03% routed | 46.06% placed, 46.06% routed | signoff-14 (without filler and decap) |
| outline | die area at most 6,050,000 µm² | the start's (frozen) | the start's (frozen) | signoff-14 |
| static IR drop | 3% per rail, SRAMs at 5 mW | 0.065% (estimate) | 0.065% (estimate) | signoff-14 |
| layers | signals on met1 to met4 | no signal above met4 | no signal above met4 | signoff-14 |
| cells | about 37,000 | 911 added (832 spares), 10 removed, 0 moved or resized (2.13% of trencher_vr's 42,858 placed cells, limit 4%); 43,759 placed | 911 added (832 spares), 10 removed, 0 moved or resized (2.12% of trencher_vr_eco's 43,003, limit 4%); 43,905 placed | signoff-14, signoff-15 |
| spare cells | every register within 250 µm, about 1 to 2% of cells | 52 clusters, 832 cells, 6,181 µm² (1.90%), farthest register 216.2 µm | 52 clusters, 832 cells, 6,181 µm² (1.89%), farthest register 216.2 µm | signoff-14 (`make check-spares`) |
| ECO frozen items | tree, macros, other pins, outline | frozen check passes, new sinks and swept gates listed | frozen check passes, new sinks and swept gates listed | signoff-14 |
| released revisions | unchanged, but for the mend | laid out again from the mended copy; release 1.2's files rebuild at c7890df | the same | mend-1, signoff-14 |
| DRC, LVS, antennas | clean | clean | clean | signoff-14 |
| coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | same RTL and bench | signoff-14 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same RTL and bench | signoff-14 |
| scan | full scan | 9,091 flops in 8 chains, shift passes, 52 tied spares passed over | 9,091 flops in 8 chains, shift passes, 52 tied spares passed over | signoff-14 |
| hand-off views | routed database, GDS, abstract, func and shift timing models | built, models within tolerance | built, models within tolerance | signoff-14 (`make check-models`) |

### m1 levels

The m1 levels are held to the limits of their start revisions.

| Target | Specification | trencher_vr_m1 | trencher_vr_eco_m1 | Run |
|---|---|---|---|---|
| core clock, setup | the start's limits: 12.8 ns at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | +0.709 ns (func), +3.811 ns (shift; f1 +3.820 ns) | +0.442 ns (func), +3.815 ns (shift; f1 +3.817 ns) | signoff-14 |
| setup at tt, ff (func) |  | +4.793 ns, +5.410 ns | +2.931 ns, +3.928 ns | signoff-14 |
| hold | ss, tt and ff, 0.05 ns uncertainty | +0.315, +0.149, +0.080 ns | +0.315, +0.149, +0.080 ns | signoff-14 |
| ring clock, modes | 50 ns asynchronous; func, and shift at 40 ns | met in both modes, timed at ss, tt and ff | met in both modes, timed at ss, tt and ff | signoff-14 |
| equivalence | equiv against the synthesis of the m1-patched RTL, rtl against that RTL | both pass (9,092 registers); `make m1-equivalence` proves the final netlist equal too | both pass (9,092 registers) | signoff-14, mend-1 |
| port budgets | those of the start | met (5.1 ns, ring 22 ns) | met (6.4 ns, 6.7 ns, ring 22 ns) | signoff-14 |
| clock skew | at most 0.6 ns, the start's within 10 ps | 0.612 ns (sign-off's figure, above 0.6 ns, which no sign-off item limits), start 0.612 ns; own check at ss: clk 0.497 ns, ring_clk 0.136 ns, the start's | 0.612 ns (sign-off's figure, above 0.6 ns, which no sign-off item limits), start 0.612 ns; own check at ss: clk 0.497 ns, ring_clk 0.135 ns, the start's | signoff-14 |
| insertion delay | at most 3.5 ns, the start's within 10 ps | 2.709 ns mean (sign-off), start 2.709 ns; own check at ss: clk 2.761 ns, ring_clk 2.640 ns max (start 2.761, 2.639 ns) | 2.710 ns mean (sign-off), start 2.710 ns; own check at ss: clk 2.761 ns, ring_clk 2.639 ns max (start 2.761, 2.638 ns) | signoff-14 |
| port registers | within 0.38 ns of the mean at every corner | 0.172 ns (sign-off), 0.122 ns at ss (own check) | 0.171 ns (sign-off), 0.124 ns at ss (own check) | signoff-14 |
| throughput while fed | 2 samples per cycle, steady state | 2.000000 over the fed cycles on the m1 bench (whole run 1.999742) | same RTL and bench | signoff-14 |
| warp rate | 1 pixel per ready cycle in every band | 1.0000 on the m1 bench | same RTL and bench | signoff-14 (`make warp-rate-m1`) |
| CTRL[1], hold on write error | no snapshot answered while CTRL[1] and STATUS[3] read 1; 0 in the other levels | the m1 bench's hold cases pass in all twelve runs; four faults of the new lines each fail it, and the fifth equals the mended RTL | same RTL and bench | signoff-13; `make test-hold-faults` in CI |
| cells | no cell added, removed, moved or resized | 0 of each; 9 spares used, all of cluster 22 | 0 of each; 9 spares used, all of cluster 22 | signoff-14 |
| masks | met1 to met3 and mcon, via, via2 may change; li1, via3, met4, via4, met5 held | held layers 0 polygons changed, base layers unchanged (frozen check); mcon 32, met1 391, via 69, met2 302, via2 35, met3 134 polygons changed | held layers 0 polygons changed; mcon 32, met1 445, via 77, met2 194, via2 44, met3 164 | signoff-14 (`make check-layers-m1`) |
| released revisions | unchanged after release 1.3, but for the mend | laid out again from the mended copy; release 1.3's files rebuild at c7890df | the same | mend-1, signoff-14 |
| frozen items | ports, pins, pin order, outline, clock tree (spare_22_dff a new sink), base layers, held layers | 12 of 12 pass, with spare_22_dff and the 16 nets of new, moved or removed li1-to-met1 contacts listed | 12 of 12, spare_22_dff and 15 nets listed | signoff-14 |
| port buffers | no port buffer loaded more than on the start (0.5 fF allowed) | 110 of 110 within; ring_in_valid 27.4 fF, 0.517 ns at ss, as on the start | 110 of 110; ring_in_valid 27.4 fF, 0.518 ns | signoff-14 (`make check-port-buffers-m1`) |
| spares left | used and left per cluster; farthest register from an unused flop and an unused cluster | 51 spare flops and 51 clusters unused; 296.6 µm to an unused flop, 277.5 µm to an unused cluster | the same: 51, 51; 296.6 µm, 277.5 µm | signoff-14 (`make check-spares-m1`) |
| DRC, LVS, antennas | clean | clean | clean | signoff-14 |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.7% lines, 99.2% branches; 29 of 30, 19 of 20 | same RTL and bench | signoff-14 |
| scan | full scan | 9,092 flops in 8 chains (chain 7 of 867 with spare_22_dff), shift passes, 51 tied spares passed over | the same | signoff-14 |
| hand-off views | routed database, GDS, abstract, func and shift timing models | built, models within tolerance | built, models within tolerance | signoff-14 (`make check-models`) |


### trencher_vr_a1

trencher_vr_a1 is held to the limits of trencher_vr with a die area of at most
4,500,000 µm² and a size ratio of 1.0.

| Target | Specification | trencher_vr_a1 | Run |
|---|---|---|---|
| core clock, setup | 12.8 ns at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | +0.957 ns (func), +3.650 ns (shift) | signoff-14 |
| setup at tt, ff |  | +4.761, +5.415 ns (func); +9.856, +10.999 ns (shift) | signoff-14 |
| hold | ss, tt and ff, 0.05 ns uncertainty | +0.253, +0.101, +0.060 ns | signoff-14 |
| equivalence | equiv against the synthesis of the m1-patched RTL, rtl against that RTL | both pass (9,092 registers) | signoff-14 |
| function | that of trencher_vr_m1 (STATUS[3], CTRL[1]) | the m1 bench's twelve runs pass; throughput 2.000000 while fed (whole run 1.999742) | signoff-14 |
| outline | die area at most 4,500,000 µm², about 65% over the L, notch 937.48 x 1,074.40 µm | 4,470,879 µm² (2,110.02 x 2,118.88 µm), notch as trencher_vr's | signoff-14 |
| utilization | about 65% over the L at the floorplan | 65.08% at the floorplan, 66.55% routed (floorplan check, filler and decap left out) | signoff-14 |
| macros | R0, MX, MY or R180, none flush, channels from 52 µm | two banks MX, table R0, lines MX and R0; narrowest channel 54.7 µm, read channel 85.5 µm | a1-1 |
| global route | no overflow before detailed routing | first floorplan 5,385 tracks over; with the repeaters 6 tracks over the adjusted capacity on 6 edges, each with free tracks (1 before them); detailed route 0 violations | a1-1, a1-3 |
| pins | trencher_vr's edges and order | 56 north, 77 west, 126 south, each edge in the base's order | signoff-14 |
| clock skew | at most 0.6 ns | 0.538 ns (sign-off); own check at ss: clk 0.454 ns, ring_clk 0.125 ns | signoff-14 |
| insertion delay | at most 3.5 ns | 2.913 ns mean of ring_clk (sign-off); own check at ss: clk 2.761 ns, ring_clk 2.858 ns max | signoff-14 |
| port registers | within 0.38 ns of the mean at every corner | 0.165 ns (sign-off), 0.188 ns at ss (own check) | signoff-14 |
| static IR drop | 3% per rail, SRAMs at 5 mW | 0.061% on each rail (estimate) | signoff-14 |
| power |  | 123.4 mW on the workload (trencher_vr_m1 123.6 mW) | signoff-14 |
| cells | about 37,000, at most 74,000 | 36,873 synthesized (sign-off's synth_cells in runs/signoff.csv), 36,557 of them without buffers and ties (sign-off's size check); 42,956 placed with the spares (sign-off's placed_cells) | signoff-14 |
| spare cells | every register within 250 µm, about 1 to 2% of cells | 49 clusters, 784 cells, 5,824 µm² (1.82%), farthest register 223.7 µm | signoff-14 (`make check-spares`) |
| scan | the chains of trencher_vr, CTRL[1] on the ring_clk chain | 7 clk chains of 1,175 flops, 867 on ring_clk; shift passes, 49 tied spares passed over | signoff-14 |
| port buffers | none loaded over trencher_vr's worst (204.1 fF on its mended layout) | 110 of 110 within; worst scan_in[1] 180.1 fF; repeaters on scan_in[2], [5], [6] (release 1.4: scan_in[5] 272.4 fF) | signoff-14, signoff-10 |
| DRC, LVS, antennas | clean | clean | signoff-14 |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.7%, 99.2%; 29 of 30, 19 of 20 | signoff-14 |
| warp rate | 1 pixel per ready cycle in every band | 1.0000 on the m1 bench (same RTL and bench) | signoff-14 (`make warp-rate-m1`) |
| released revisions | unchanged after release 1.4.1, but for the mend | laid out again from the mended copy, on the released die; release 1.4.1's files rebuild at c7890df | mend-1, signoff-14 |
| hand-off views | database, GDS, abstract, func and shift models, SPEF per corner | built, models within tolerance | signoff-14 (`make check-models`) |

### trencher_vr_p1

trencher_vr_p1 is held to the limits of trencher_vr_a1 and a power of at most
110.0 mW on the workload.

| Target | Specification | trencher_vr_p1 | Run |
|---|---|---|---|
| power | at most 110.0 mW on +test=workload, func at 12.8 ns, tt, SRAMs at 5 mW each | 86.1 mW (trencher_vr_a1 123.4 mW) | signoff-15 |
| core clock, setup | 12.8 ns at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty; trencher_vr_a1's margin (+0.957 ns func, +3.650 ns shift) | +0.961 ns (func), +7.065 ns (shift) | signoff-15 |
| setup at tt, ff |  | +4.798, +5.370 ns (func); +9.960, +11.085 ns (shift) | signoff-15 |
| hold | ss, tt and ff, 0.05 ns uncertainty | +0.202, +0.103, +0.036 ns | signoff-15 |
| equivalence | equiv and rtl against the revision's RTL; against m1 with the SRAM clock pins cut; the wrapper alone | equiv and rtl pass (9,110 registers); the proofs against m1 and of the wrapper give equivalent, and `dout-p1` passes the twelve runs | signoff-15 (`make equivalence-p1-m1`, `equivalence-p1-wrapper`, `dout-p1`) |
| function | that of trencher_vr_a1, on the m1 bench unchanged | the twelve runs pass; throughput 2.000000 while fed (whole run 1.999742), 16,837 cycles as trencher_vr_a1 | signoff-15 |
| outline | trencher_vr_a1's | the same die and pins (4,470,879 µm², 2,110.02 x 2,118.88 µm) | signoff-15 |
| utilization | measured again with the gates in | 64.49% at the floorplan, 66.46% routed (floorplan check, filler and decap left out) | signoff-15 |
| clock gates | SRAM ports on their chip selects; register groups under about half the cycles; none behind another | 82 on clk (18 SRAM ports, 61 register groups, 3 of m1), clocking 5,392 of the 8,225 flip-flops on clk; 19 on ring_clk | signoff-15 (`make gating-record-p1`) |
| global route | none over the adjusted capacity before detailed routing, or each edge named with its cause | 10 tracks on 10 edges over the adjusted capacity, 0 over the full capacity; six at the classification table's southeast corner, three in the west field (p1-2); detailed route 0 violations | p1-2 |
| clock skew | at most 0.6 ns | 0.475 ns (sign-off); own check at ss: clk 0.508 ns, ring_clk 0.111 ns | signoff-15 |
| insertion delay | at most 3.5 ns | 3.206 ns mean of ring_clk at ss (sign-off); own check at ss: clk 3.061 ns, ring_clk 3.076 ns max | signoff-15 |
| port registers | within 0.38 ns of the mean at every corner | 0.226 ns (sign-off), 0.200 ns at ss (own check) | signoff-15 |
| static IR drop | 3% per rail, SRAMs at 5 mW | 0.065% on VGND, 0.063% on VPWR (estimate) | signoff-15 |
| cells | about 37,000, at most 74,000 | 34,103 synthesized (sign-off's synth_cells in runs/signoff.csv), 33,857 of them without buffers and ties (sign-off's logic_cells); 43,715 placed (sign-off's placed_cells) | signoff-15 |
| spare cells | as trencher_vr_a1 | 49 clusters, 784 cells, 5,824 µm² (1.79%), farthest register 223.5 µm | signoff-15 (`make check-spares`) |
| scan | the chains of trencher_vr_a1, every gate's test enable on scan_en | 7 clk chains of 1,175 flops, 867 on ring_clk; shift passes, 49 tied spares passed over | signoff-15 |
| port buffers | none loaded over trencher_vr's worst (204.1 fF on its mended layout) | 110 of 110 within; worst scan_in[2] 149.9 fF | signoff-15 |
| DRC, LVS, antennas | clean | clean | signoff-15 |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.7%, 99.2%; 28 of 30, 19 of 20, the port gate survivor caught by `make port-clocks-p1` | signoff-15, p1-3 |
| warp rate | 1 pixel per ready cycle in every band | 1.0000 | signoff-15 (`make LEVEL=trencher_vr_p1 warp-rate`) |
| hand-off views | as trencher_vr_a1 | built, models within tolerance of the layout; the worst late arc +6.4 ps above it (ring_out_data[0] late fall at ss, limit +23.5 ps) | signoff-14 (`make check-models`), p1-3 |
| SRAM port clocks | a port clocked only in a cycle that selects it, outside reset and shift | no unselected edge at any of the 18 ports in the twelve runs; the check fails on the drawn mutant and on a gate enable tied to 1 | signoff-14 (`make port-clocks-p1`) |

Power before and after, from sign-off's per-instance tables of trencher_vr_a1
and trencher_vr_p1 (`make power-compare-p1`, signoff-14), in mW:

| Kind | trencher_vr_a1 | trencher_vr_p1 | Change |
|---|---|---|---|
| clock tree buffers, clk | 18.255 | 12.172 | -6.084 |
| clock tree buffers, ring_clk | 0.209 | 0.235 | +0.027 |
| clock gates, clk | 0.007 | 0.227 | +0.220 |
| clock gates, ring_clk | 0.011 | 0.011 | +0.000 |
| flip-flops, clk | 27.429 | 11.105 | -16.324 |
| flip-flops, ring_clk | 0.211 | 0.209 | -0.002 |
| SRAMs, Liberty | 27.130 | 11.902 | -15.227 |
| SRAMs, 5 mW each by the specification | 45.000 | 45.000 | 0 |
| units' logic | 2.603 | 1.930 | -0.673 |
| repair buffers | 2.332 | 2.063 | -0.269 |
| hold buffers | 0.038 | 0.080 | +0.043 |
| port buffers | 0.176 | 0.225 | +0.049 |
| other inserted cells | 0 | 0.966 | +0.966 |
| total | 123.401 | 86.127 | -37.274 |

| Unit | trencher_vr_a1 | trencher_vr_p1 | Change |
|---|---|---|---|
| u_slice_loader | 9.875 | 1.682 | -8.193 |
| u_skip_engine | 5.493 | 2.141 | -3.351 |
| u_frame_writer | 3.992 | 0.883 | -3.109 |
| u_line_buffer | 3.630 | 3.454 | -0.176 |
| u_warp | 2.387 | 1.107 | -1.280 |
| u_compositor | 2.240 | 2.301 | +0.061 |
| u_resampler | 1.967 | 2.011 | +0.044 |
| u_classifier | 1.639 | 1.697 | +0.058 |
| u_ring_node | 1.546 | 1.411 | -0.135 |
| nine SRAMs, with the buffers at their pins | 27.152 | 12.016 | -15.136 |
| clock tree | 18.470 | 12.415 | -6.055 |
| u_core_reset and u_ring_reset | 0.011 | 0.009 | -0.002 |
| SRAMs, 5 mW each by the specification | 45.000 | 45.000 | 0 |
| total | 123.401 | 86.127 | -37.274 |

The nine SRAMs' row is the sum of their rows in the comparison. The comparison
lists trencher_vr_p1's gate enable logic and the like under other inserted
cells (3,706 cells), which trencher_vr_a1 does not have.

### trencher_vr_w1

trencher_vr_w1 is the wide derivative: the function of trencher_vr_p1 for rows
of up to 512 samples and scanlines of up to 1,024 pixels, on eight 2 KB SRAMs
(sky130_sram_2kbyte_1rw1r_32x512_8) and the 1 KB table, in trencher_vr's
outline, notch and pins. Its RTL patches, bench patch, constraints, settings
and stage scripts live in `trencher_vr_w1/`, and its cases in
`tests/cases_w1/`. Its copy carries the mend as well, applied last. It is not
released and not signed off: its flow reaches the clock tree and stops before
detailed routing, because the global route is still over the adjusted capacity
(below, runs w1-2 and w1-3 on the RTL before the mend). Both misses stand in
signoff/pending. The mend's five bench runs have no cases for its geometry.

| Target | Specification | trencher_vr_w1 | Run |
|---|---|---|---|
| function | trencher_vr_p1's at 512 columns and 1,024 pixels; the model's released cases unchanged | the twelve runs pass on the derivative's RTL and cases; the released cases regenerate byte for byte | model-w1, w1-2 (`make w1-function`) |
| throughput | at least 2.0 lane samples per cycle while fed; one warp pixel per ready cycle | 2.000000 (21,588 fed cycles); 1.0000 in every band | model-w1 |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.7%, 99.4%; 26 of 30, 19 of 20; the two port gate survivors caught by `make port-clocks-w1`, one gate survivor on the skip engine's live mask not seen by any check | w1-3 |
| cells | about 55,000 synthesized, at most 110,000 | 53,119 synthesized (estimate by unit in the Specification chapter) | w1-2 |
| outline | trencher_vr's die, notch and pins, at most 6,050,000 µm² | 6,045,348 µm², pins at trencher_vr's coordinates; floorplan check 101 of 101 | w1-1, w1-2 |
| floorplan | at least two candidates by the blend loop's reach and slack, the search's slack and overflow | columns: 1,436.7 µm, -1.687 ns, +0.051 ns, 112,146 tracks over; spread (chosen): 1,869.0 µm, +0.267 ns, +0.645 ns, 772 tracks over, none over the full capacity | w1-1 |
| clock tree | ungated sinks about 2.9 ns at ss, gated branches within about 0.45 ns; first tree at most 3.35 ns at ss | 3.257 ns latest at ss, skew 0.397 ns, port registers within 0.148 ns of the mean, on placement wires | w1-2 |
| global route | no overflow against the adjusted capacity before detailed routing | **missed**: 667 gcells (1,136 tracks) over the adjusted capacity, none over the full; most at the skip engine field's southeast corner | w1-2 |
| setup and hold on global routes | 12.8 ns at ss; hold at every corner | +0.099 ns at ss (blend loop +0.239 ns, search +0.181 ns); hold +0.041 ns at ff; shift +3.377 ns | w1-2 |
| equivalence, early checks | the placed netlist against the RTL; sign-off's early checks | equivalent; lock, placement, constrained, exceptions and sdc pass | w1-2, ci-w1 |
| routing, GDS, sign-off, views | SIGNOFF PASS, views within the model check | not run | |

The block is flat, so flat timing across a hierarchy has nothing to judge.
Power (123.6 mW on the workload at 78 MHz, 135.2 mW for the grade, signoff-13)
and IR drop rest on a typical-only SRAM view and are estimates, and timing
through the SRAMs carries a 10% derate for the same reason. The project's
clock check holds the 0.6 ns skew limit. Sign-off's own skew figure reads
0.612 ns on trencher_vr, trencher_vr_eco and the f1 and m1 levels, above that
limit, and 0.475 ns on trencher_vr_p1. The project's check gives 0.497 ns for
clk on trencher_vr, trencher_vr_eco and the f1 and m1 levels and 0.508 ns on
trencher_vr_p1, and leaves the grade 0.211 ns to the limit (signoff-13,
signoff-14, signoff-15). ring_clk's skew is
0.136 ns on trencher_vr_f1 and trencher_vr_m1 and 0.135 ns on the eco levels,
within 1 ps of their starts' (signoff-14). The grade's
first global route overflows in 65 places against the base's 9, in the
channel between the second and third columns of line SRAMs, which the router
then clears (grade-2). The f1 levels' shift setup at ss is 0.260 ns and
0.265 ns below their starts', on the path from ring_in_valid, and the m1
levels' lies within 0.009 ns of the f1 levels'. The m1 patch takes no spare
buf_4 for that port's loads (signoff-14). Of the f1 spare clusters' tie nets,
32 of 52 run on met1 alone on both levels, and the rest climb to met2 or met3
(signoff-14). In the m1 levels sign-off's frozen check counts each
new, moved or removed li1-to-met1 contact of a patched net as a change of li1; those nets are listed
under [frozen] `except`, and make check-layers-m1 finds the li1 mask unchanged
(release-1.3.1, signoff-8, signoff-14).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, sign-off's function checks (lock, design, bench, coverage, mutants) on the mended copies of trencher_vr and of the f1, m1 and power revisions, the mend's five bench runs on every copy and on the released RTL, the reset-cut check on every synthesized netlist with its failing inputs, the failing inputs of the write-error and hold checks, the base flow through global placement with the floorplan check, equivalence of the placed netlist with the RTL, early sign-off of every level, the grade's flow through global placement with its floorplan check against the base and its equivalence with its own RTL, the f1 and m1 levels to GDS in two chains side by side (each f1 level, then its m1 level) with equivalence against the patched RTL, the area derivative and the power revision through their spare stages with their floorplan checks, sign-off's early checks and the equivalence of their placed netlists, the except lists against the patch reports, and the scan, four-state, spare, clock, floorplan, layer and port buffer checks with their failing inputs |
| `make finish gds picture` | the base flow from the RTL to the routed database, DEF and GDS in `build/trencher_vr/` |
| `make eco` | the ECO stages on the routed base database, to GDS and picture in `build/trencher_vr_eco/` |
| `make grade` | the speed grade to GDS and picture in `build/trencher_vr_90/`; any other target runs for the grade as `make LEVEL=trencher_vr_90 <target>` |
| `make f1` | both functional ECO levels on the routed databases of trencher_vr and trencher_vr_eco, to GDS and picture in `build/trencher_vr_f1/` and `build/trencher_vr_eco_f1/`; one level with `make f1-trencher_vr_f1`, and its checks with `make F1_LEVEL=<level> f1-own-checks` |
| `make m1` | both metal-only ECO levels on the routed databases of the f1 levels, to GDS and picture in `build/trencher_vr_m1/` and `build/trencher_vr_eco_m1/`; one level with `make m1-trencher_vr_m1`, and its checks with `make M1_LEVEL=<level> m1-own-checks` |
| `make a1` | the area derivative to GDS and pictures in `build/trencher_vr_a1/` (synthesis to placement in `build/trencher_vr_a1/placed/`); any other target runs for it as `make LEVEL=trencher_vr_a1 <target>`, `make a1-global-route` judges a floorplan at global route, `make a1-own-checks` runs its own checks, `make ci-a1` its CI share |
| `make p1` | the power revision to GDS and pictures in `build/trencher_vr_p1/` (synthesis to placement in `build/trencher_vr_p1/placed/`); any other target runs for it as `make LEVEL=trencher_vr_p1 <target>`, `make p1-own-checks` runs its own checks, `make ci-p1` its CI share, `make duty-p1` the duty of its gates, `make gating-record-p1` and `make power-compare-p1` its records, `make equivalence-p1-m1`, `equivalence-p1-wrapper` and `dout-p1` its proofs against m1 |
| `make w1-source`, `w1-function`, `port-clocks-w1`, `w1-place`, `w1-check-floorplan`, `w1-equivalence`, `w1-cts`, `w1-route`, `ci-w1` | the wide derivative: its patched RTL and bench copies, sign-off's function checks and the port clock check on them, its flow through placement (`W1_CANDIDATE=columns` or `spread`), floorplan check, placed equivalence, tree and route stage, and its CI branch |
| `make port-clocks-p1` | the power revision's SRAM port clock check: its RTL through the twelve runs with a monitor at every SRAM port, and two damaged copies that must fail |
| `make trace-model-arc TRACE_REVISION=... TRACE_MODE=... TRACE_PORT=... TRACE_EDGE=...` | one late clock-to-output arc of a level's model against the layout, stage by stage, and through the views' generator in six variants |
| `make handoff` | the hand-off views of every level in `build/<level>/handoff/`: database, GDS, abstract, func and shift timing models and SPEF per corner, netlist, one SDC per mode |
| `make signoff` | rebuilds all nine levels to GDS, runs `signoff run` on each (three at a time), then the project's own checks on each layout (the m1 levels' with their failing inputs), the power records, duty runs and gating record with their failing inputs, the revision's proofs against m1 and its port clock check, `check-except`, the warp rate of each RTL, the views and `make check-models`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make mend-tests`, `test-mend-tests` | the mend's five bench runs (framing_gap, framing_runs, framing_inner, source_gap, ring_reset_flight) on the mended copies of trencher_vr, the f1 and m1 revisions and trencher_vr_p1, and on the RTL as released, where each must fail |
| `make reset-cut`, `reset-cut-levels`, `test-reset-cut`, `test-reset-cut-free` | the crossings' toggles and pointers against a reset that cuts a clock edge, on the level's synthesized netlist and on every other shipping copy's, and on the released RTL and a copy with the status request free, where it must fail |
| `make warp-rate`, `make LEVEL=trencher_vr_90 warp-rate` | the warp's pixels per ready cycle in each band of +test=workload |
| `make check-released` | the synthesized netlist, final netlist and final DEF of all nine shipping levels against the checksums of release 1.6 (runs/release-1.6.sha256); the checksum files of releases 1.0 to 1.5.1 hold at commit c7890df, the last before the mend |
| `make check-except` | the [frozen] except lists of the f1 and m1 configurations against their patch stage's report; on the m1 levels also the nets whose li1-to-met1 contacts change between start and final DEF |
| `make test-check-models`, `test-check-clocks-eco`, `test-check-floorplan-eco`, `test-opaque-count`, `test-handoff-sdc`, `test-warp-rate`, `test-check-released`, `test-write-error`, `LEVEL=trencher_vr_90 test-check-floorplan-grade`, `F1_LEVEL=<level> test-check-spares`, `test-spare-clocked`, `test-check-floorplan-f1`, `test-hold-faults`, `test-check-except`, `M1_LEVEL=<level> test-m1-checks`, `test-check-spares-m1`, `test-check-port-buffers-m1`, `LEVEL=trencher_vr_a1 test-check-floorplan-a1`, `LEVEL=trencher_vr_a1 test-own-checks-a1` | show each project check failing on a damaged input |
| `python3 model/generate_cases.py` | rewrites the bench cases in `tests/cases/` and `tests/cases_mend/` from the reference model (`--geometry w1` those of `tests/cases_w1/`) |

Every stage keeps its database in `build/<level>/` and reruns only when the
content of its inputs changes. `build/` may be a link to a cache folder.
CI (`.ci/run`) stops at the start, with a message, when fewer than 16 GB are
free for `build/` (`CI_FREE_GB` sets the figure): its build takes about 13 GB,
and a disk that fills part way stops the checks with no clear cause.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
block's sign-off: only SIGNOFF PASS signs it off. Synthesis, layout,
simulation and equivalence run through the tools named in `tools/`, whose
README gives their versions and which step each runs. KLayout merges the GDS
and draws the pictures, Verilator runs the bench inside sign-off, and Python 3
runs the reference model and its self-checks. The kit is sky130A in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, integration notes, verification, design review |
| `rtl/` | the SystemVerilog RTL as released, one module per file |
| `mend/` | the mend's patches of the RTL (base, f1 and m1 copies) and of the bench, the base level's design file and the make rules of its bench runs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | bench cases (generated), scan and four-state checks, flow check inputs, the warp rate monitor, the duty probe |
| `constraints/` | `func.sdc` and `shift.sdc` of the base, `eco_func.sdc` and `eco_shift.sdc` of the ECO |
| `trencher_vr_90/` | the speed grade's design file, constraints by mode, flow settings and RTL patches (none) |
| `trencher_vr_a1/` | the area derivative's settings, floorplan script, spare stage, global-route judge and make rules |
| `trencher_vr_p1/` | the power revision's design file, RTL patches, bench patch of its port clock check, settings, floorplan, tree, route and recovery scripts, make rules for its power, duty, gating and equivalence records |
| `trencher_vr_w1/` | the wide derivative's design file, RTL and bench patches, constraints, settings, floorplans, stage scripts and make rules |
| `flow/` | one script per stage of the base flow, the hand-off views and `settings.mk` |
| `eco/` | one script per stage of the ECO and its make rules; `eco/f1/` the functional ECO's patches of the RTL and testbench, its design file and stage scripts; `eco/m1/` the same for the metal-only ECO, with its connection edits (`patch.txt`) |
| `scripts/` | the project's own checks and reports (power breakdown, duty, gating record, clock extremes, gate enables), GDS merge and pictures |
| `signoff/` | the sign-off configuration of each level, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
