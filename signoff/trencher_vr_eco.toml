include = "signoff/trencher_vr_eco.limits.toml"
design = "design.json"

[files]
synth = "build/trencher_vr/synth.v"
def = "build/trencher_vr_eco/final/trencher_vr_eco.def"
gds = "build/trencher_vr_eco/final/trencher_vr_eco.gds"

# the kit's behavioural model, which the testbench uses as it stands
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/trencher_vr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement, so the RTL leaves scan_in unread and scan_out tied low"

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco_shift.sdc"]

[power]
workload = "test=workload"

# voxel stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# frame-memory write channels
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# scan ports have no budget of their own in the specification
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets; the SDC's design limit holds these pins, and the flow keeps them at 0.4 ns from a flop beside each pin"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers so that scan controls the resets from the pins"

# ring node handshakes and table queue
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_request", "u_ring_node.snapshot_acknowledge", "u_ring_node.status_request", "u_ring_node.status_acknowledge"]
reason = "handshake toggles, one bit each"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_table_queue.read_gray", "u_ring_node.u_table_queue.write_gray"]
reason = "Gray pointers of the table queue"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_active", "u_ring_node.u_core_running.q", "u_ring_node.ring_wipe", "u_ring_node.core_settled"]
reason = "reset state of each domain as the other sees it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_table_queue.word*"]
reason = "queue entries, read only after the write pointer that covers them is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot", "u_ring_node.snapshot_pointer"]
reason = "held from the answer until the next request, loaded when the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold"]
reason = "held from the request until the acknowledge, taken when the request is seen"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awburst", "m_axi_awsize", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "bursts are INCR of 8-byte beats at most 16 long and 8-byte aligned, so these bits are fixed by the Interface chapter"

[frozen]
start = "build/trencher_vr/final/trencher_vr.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# the m_axi pins and their port buffers, which the ECO moves beside the pins and resizes
# where the longer wires need it
except = [
    "m_axi_*",
    "_4074_", "_4075_", "_4076_", "_4077_", "_4078_", "_4079_", "_4080_",
    "_4081_", "_4082_", "_4083_", "_4084_", "_4085_", "input5050", "input5051",
    "input5052", "input5053", "input5054", "output5156", "output5157", "output5158", "output5159",
    "output5160", "output5161", "output5162", "output5163", "output5164", "output5165", "output5166",
    "output5167", "output5168", "output5169", "output5170", "output5171", "output5172", "output5173",
    "output5174", "output5175", "output5176", "output5177", "output5178", "output5179", "output5180",
    "output5181", "output5182", "output5183", "output5184", "output5185", "output5186", "output5187",
    "output5188", "output5189", "output5190", "output5191", "output5192", "output5193", "output5194",
    "output5195", "output5196", "output5197", "output5198", "output5199", "output5200", "output5201",
    "output5202", "output5203", "output5204", "output5205", "output5206", "output5207", "output5208",
    "output5209", "output5210", "output5211", "output5212", "output5213", "output5214", "output5215",
    "output5216", "output5217", "output5218", "output5219", "output5220", "output5221", "output5222",
    "output5223", "output5224", "output5225", "output5226", "output5227", "output5228", "output5229",
    "output5230", "output5231", "output5232", "output5233", "output5234", "output5235", "output5236",
    "output5237", "output5238", "output5239", "output5240", "output5241", "output5242", "output5243",
    "output5244", "output5245", "output5246", "output5247", "output5248", "output5249", "output5250",
    "output5251", "output5252", "output5253", "output5254", "output5255", "output5256", "output5257",
    "output5258", "output5259", "output5260", "output5261", "output5262", "output5263", "output5264",
]
reason = "the m_axi pins move to the east edge of the lower leg, their port buffers follow them, and the longer wires get buffers of their own"

# Share of the base revision's 41,809 placed cells (sign-off's placed_cells in run signoff-3)
# that the ECO adds, moves or resizes.
[[goal]]
figure = "eco_changed_cells_share"
value = "(cells_added + cells_moved + cells_resized) / 41809"
max = 0.04
