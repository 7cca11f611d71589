# trencher-vr

trencher-vr is the shear-warp volume renderer of a 4D ultrasound console ASIC.
It takes run-length-coded voxel rows on a 64-bit AXI4-Stream, resamples and
classifies them in two lanes, composites them front to back into an
intermediate scanline, warps each pair of finished scanlines into a screen
band and writes it to frame memory through a 64-bit AXI4 write master. A
16-bit control ring on its own 20 MHz clock carries the registers and the
classification table. The block is hardened flat in sky130 (sky130_fd_sc_hd)
at 78 MHz (12.8 ns) with nine 256x32 SRAMs on an L-shaped outline.

![routed layout](runs/layout-2.png)

The block is **not signed off**. The last whole sign-off run (signoff-3, on
commit 2202265) ends SIGNOFF OPEN: all 28 checks that apply pass, and the one
open item, the throughput goal, stands in `signoff/pending` with its figure and
cause. The pin and budget ECO revision has not been started.

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`. The
layout figures are those of signoff-3 (commit 2202265), and the project's own
checks were run on that same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 12.8 ns at ss_100C_1v60, 5% OCV, 0.4 ns setup uncertainty | setup slack +0.907 ns (func), +4.385 ns (shift) | signoff-3 |
| hold | ss and ff, 0.05 ns uncertainty | +0.107 ns at ff_n40C_1v95 | signoff-3 |
| ring clock | 50 ns, asynchronous | met in both modes; crossings bounded by 12.8 ns | signoff-3 |
| modes | func, and shift at 40 ns | both timed at ss, tt and ff | signoff-3 |
| voxel stream delays | 5.1 ns from the mean clock arrival | met | signoff-3 (sdc, slack) |
| frame-memory write channels | 5.1 ns in and out | met | signoff-3 (sdc, slack) |
| ring ports | 22 ns | met | signoff-3 (sdc, slack) |
| clock skew | at most 0.6 ns | 0.518 ns (sign-off); 0.455 ns at ss (`make check-clocks`) | signoff-3 |
| insertion delay | at most 3.5 ns | 2.888 ns max at ss (`make check-clocks`); 2.793 ns mean (sign-off) | signoff-3, cts-2 |
| port registers | within 0.38 ns of the mean at every corner | 0.129 ns at ss (own check); 0.171 ns (sign-off) | signoff-3 |
| starting utilization | 45% | 45.02% over the L at the floorplan, 45.47% placed | synth-2 |
| static IR drop | 3% per rail, SRAMs at 5 mW | 0.063% on each rail (estimate, fed over every met5 pin) | signoff-3 |
| layers | signals on met1 to met4 | no signal above met4 (sign-off routing) | signoff-3 |
| cells | about 37,000 | 36,233 synthesized, 41,809 placed | synth-2, signoff-3 |
| throughput | 2 samples per fed cycle | 1.99957 (open: two fed cycles of mask build after idle) | signoff-3 (bench) |
| DRC, LVS, antennas | clean | clean | signoff-3 |
| coverage | 90% of lines and branches | passed (99.7% lines, 99.4% branches) | signoff-3 |
| mutants | 85% and 70% | 29 of 30, 19 of 20 | signoff-3 |
| scan | full scan, 8 chains | 9,039 flops on 7 clk chains of 1,174 or 1,175 and one ring_clk chain of 819; shift passes | signoff-3 (`make scan-shift`) |
| ECO budgets | voxel 6.4 ns, frame memory 6.7 ns, east write bus | not started | none |

The block is flat, so flat timing across a hierarchy has nothing to judge.
Power (123 mW on the workload) and IR drop rest on a typical-only SRAM view and
are estimates; timing through the SRAMs carries the 10% derate for the same
reason.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, sign-off's function checks (lock, design, bench, coverage, mutants), the flow through global placement with the floorplan check, equivalence of the placed netlist with the RTL, early sign-off on the placed DEF, and the scan and four-state checks with their failing inputs |
| `make finish gds picture` | the flow from the RTL to the routed database, DEF and GDS in `build/trencher_vr/` |
| `make handoff` | the hand-off views in `build/trencher_vr/handoff/`: GDS, abstract, timing model and SPEF per corner, netlist, SDCs |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/trencher_vr.toml` and the project's own checks (floorplan, clocks, scan shift, four-state) on the final layout |
| `python3 model/generate_cases.py` | rewrites the bench cases in `tests/cases/` from the reference model |

Every stage keeps its database in `build/trencher_vr/` and reruns only when the
content of its inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
block's sign-off: only SIGNOFF PASS signs it off. Synthesis, layout, simulation
and equivalence run through the tools named in `tools/`, whose README gives
their versions and which step each runs. KLayout merges the GDS and draws the
pictures, Verilator runs the bench inside sign-off, and Python 3 runs the
reference model (pytest for its self-checks). The kit is sky130A in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, integration notes, verification, design review |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | bench cases (generated), scan and four-state checks, flow check inputs |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per stage and `settings.mk` |
| `scripts/` | the project's own checks, GDS merge and pictures |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
