# trencher_vr_w1: wide derivative, the function of trencher_vr_p1 with rows of up to 512 samples and scanlines of up to 1,024 pixels on 512x32 SRAMs, in the outline and pins of trencher_vr.
kind = "block"
kit = "sky130hd"
cells = 110000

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
# 5 mW scaled by the Liberty's 13.81 over 9.59 pJ a port clock edge
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2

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

# outline of trencher_vr, 2813.36 x 2148.80 um bounding box of the L, about 66% utilization with the 2 KB SRAMs
[[goal]]
figure = "die_area_um2"
max = 6050000
