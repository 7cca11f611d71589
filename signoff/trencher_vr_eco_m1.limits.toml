# trencher_vr_eco_m1: metal-only ECO 1 on the routed trencher_vr_eco_f1 database, with the limits of trencher_vr_eco.
# Its frozen items and the voxel stream and frame-memory budgets (6.4 ns and 6.7 ns) stand in its own
# configuration.
kind = "block"
kit = "sky130hd"
cells = 74000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

# ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# The voxel stream and frame-memory budgets of this revision stand in its own
# configuration.

# ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# drivers and loads at the top level
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# throughput while the lanes are fed, over the workload's steady state
[[goal]]
figure = "bench_sustained_samples_per_cycle"
min = 2.0

# outline at the starting utilization, 2813.36 x 2148.80 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 6050000
