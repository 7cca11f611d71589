# trencher-vr

trencher-vr is the shear-warp volume renderer of a 4D ultrasound console ASIC.
It takes run-length-coded voxel rows on a 64-bit AXI4-Stream, resamples and
classifies them in two lanes, composites them front to back into an
intermediate scanline, warps each pair of finished scanlines into a screen
band and writes it to frame memory through a 64-bit AXI4 write master. A
16-bit control ring on its own 20 MHz clock carries the registers and the
classification table. The block is hardened flat in sky130 (sky130_fd_sc_hd)
at 78 MHz (12.8 ns) with nine 256x32 SRAMs on an L-shaped outline.

![routed layout of trencher_vr](runs/layout-2.png)

Two revisions ship. trencher_vr is the base block. trencher_vr_eco is the pin
and budget ECO made from the routed trencher_vr database: the frame-memory
pins move to the east edge of the lower leg, and the voxel-stream and
frame-memory budgets become 6.4 ns and 6.7 ns
([picture](runs/eco-2.png)).

Both revisions are signed off: `make signoff` on a clean checkout of commit
1decbd6 ended SIGNOFF PASS for trencher_vr and for trencher_vr_eco, with the
project's own checks passing on both layouts (run signoff-5).
Release 1.0 is commit 3d8c986. `signoff run --release` passed on each
revision there (run release-1.0). Nothing is open.

The RTL is frozen at commit 26de0be. Later RTL changes and their reasons are
listed in `runs/rtl-changes.rst`.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
signoff-5 is the whole sign-off of both revisions from a clean checkout of
commit 1decbd6, and the project's own checks on the same layouts. eco-2
records the ECO's channels before and after, from the flow's own timing.

| Target | Specification | trencher_vr | trencher_vr_eco | Run |
|---|---|---|---|---|
| core clock, setup | 12.8 ns at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | +0.907 ns (func), +4.385 ns (shift) | +0.465 ns (func), +4.385 ns (shift) | signoff-5 |
| hold | ss and ff, 0.05 ns uncertainty | +0.107 ns at ff_n40C_1v95 | +0.106 ns at ff_n40C_1v95 | signoff-5 |
| ring clock | 50 ns, asynchronous | met in both modes, crossings bounded by 12.8 ns | met in both modes | signoff-5 |
| modes | func, and shift at 40 ns | both timed at ss, tt and ff | both timed at ss, tt and ff | signoff-5 |
| voxel stream delays | 5.1 ns (ECO 6.4 ns) from the mean clock arrival | met, worst +4.72 ns | met, worst +3.42 ns | signoff-5, eco-2 |
| frame-memory write channels | 5.1 ns in and out (ECO 6.7 ns, east edge) | met, worst +2.51 ns | met, worst +0.465 ns (m_axi_awready) | signoff-5, eco-2 |
| ring ports | 22 ns | met | met | signoff-5 |
| clock skew | at most 0.6 ns | 0.518 ns (sign-off), 0.455 ns at ss (own check) | 0.518 ns (sign-off), 0.455 ns at ss (own check, equal to the base at every corner) | signoff-5 |
| insertion delay | at most 3.5 ns | 2.793 ns mean (sign-off), 2.888 ns max at ss (own check) | 2.794 ns mean (sign-off), 2.888 ns max at ss (own check, equal to the base) | signoff-5 |
| port registers | within 0.38 ns of the mean at every corner | 0.171 ns (sign-off), 0.129 ns at ss (own check) | 0.172 ns (sign-off), 0.131 ns at ss (own check) | signoff-5 |
| throughput while fed | 2 samples per cycle, steady state | 2.000000 over 10,836 fed cycles (whole run 1.999742) | same RTL | signoff-5 |
| starting utilization | 45% | 45.02% over the L at the floorplan, 45.47% placed | unchanged | signoff-5 |
| outline | die area at most 6,050,000 µm² | 6,045,348 µm² (2,813.36 x 2,148.80 µm) | unchanged (frozen) | signoff-5 |
| static IR drop | 3% per rail, SRAMs at 5 mW | 0.063% (estimate) | 0.063% (estimate) | signoff-5 |
| layers | signals on met1 to met4 | no signal above met4 | no signal above met4 | signoff-5 |
| cells | about 37,000 | 36,233 synthesized, 41,809 placed | 278 changed (0.66%, limit 4%) | signoff-5, eco-2 |
| ECO frozen items | tree, macros, other pins, outline | n/a | frozen check passes | signoff-5 |
| DRC, LVS, antennas | clean | clean | clean | signoff-5 |
| coverage | 90% of lines and branches | 99.7% lines, 99.4% branches | same RTL and bench | signoff-5 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same RTL and bench | signoff-5 |
| scan | full scan | 9,039 flops in 8 chains, shift passes | shift passes on the ECO netlist | signoff-5 |
| hand-off views | routed database, GDS, abstract, timing models | built, models within tolerance of the layout | built, models within tolerance | signoff-5 (`make check-models`) |

The block is flat, so flat timing across a hierarchy has nothing to judge.
Power (123.5 mW on the workload) and IR drop rest on a typical-only SRAM view
and are estimates, and timing through the SRAMs carries a 10% derate for the
same reason.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, sign-off's function checks (lock, design, bench, coverage, mutants), the flow through global placement with the floorplan check, equivalence of the placed netlist with the RTL, early sign-off of both revisions' constraints, and the scan and four-state checks with their failing inputs |
| `make finish gds picture` | the base flow from the RTL to the routed database, DEF and GDS in `build/trencher_vr/` |
| `make eco` | the ECO stages on the routed base database, to GDS and picture in `build/trencher_vr_eco/` |
| `make handoff` | the hand-off views of both revisions in `build/<revision>/handoff/`: database, GDS, abstract, timing model and SPEF per corner, netlist, one SDC per mode |
| `make signoff` | rebuilds both revisions to GDS, runs `signoff run` on each, then the project's own checks on both layouts, the views and `make check-models`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make test-check-models`, `test-check-clocks-eco`, `test-check-floorplan-eco`, `test-opaque-count`, `test-handoff-sdc` | show each project check failing on a damaged input |
| `python3 model/generate_cases.py` | rewrites the bench cases in `tests/cases/` from the reference model |

Every stage keeps its database in `build/<revision>/` and reruns only when the
content of its inputs changes. `build/` may be a link to a cache folder.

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
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | bench cases (generated), scan and four-state checks, flow check inputs |
| `constraints/` | `func.sdc` and `shift.sdc` of the base, `eco_func.sdc` and `eco_shift.sdc` of the ECO |
| `flow/` | one script per stage of the base flow, the hand-off views and `settings.mk` |
| `eco/` | one script per stage of the ECO and its make rules |
| `scripts/` | the project's own checks, GDS merge and pictures |
| `signoff/` | the sign-off configuration of each revision, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
