# trencher_vr_p1: power revision of trencher_vr_a1, its function and outline with clocks stopped where registers and SRAM ports are idle, held to the limits of trencher_vr_a1 and a power goal.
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
size_ratio = 1.0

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

# voxel stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

# frame-memory write channels
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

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

# outline of the derivative, the bounding box of the L at about 65% utilization, notch as trencher_vr
[[goal]]
figure = "die_area_um2"
max = 4500000

# power on the workload at 78 MHz, tt, SRAMs at 5 mW each: 11% below trencher_vr_a1
[[goal]]
figure = "power_mw"
max = 110.0
