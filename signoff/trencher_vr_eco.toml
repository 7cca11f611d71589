include = "signoff/trencher_vr_eco.limits.toml"
design = "mend/design.json"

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
    "_4076_", "_4077_", "_4078_", "_4079_", "_4080_", "_4081_", "_4082_", "_4083_", "_4084_",
    "_4085_", "_4086_", "_4087_", "input5151", "input5152", "input5153", "input5154",
    "input5155", "output5257", "output5258", "output5259", "output5260", "output5261",
    "output5262", "output5263", "output5264", "output5265", "output5266", "output5267",
    "output5268", "output5269", "output5270", "output5271", "output5272", "output5273",
    "output5274", "output5275", "output5276", "output5277", "output5278", "output5279",
    "output5280", "output5281", "output5282", "output5283", "output5284", "output5285",
    "output5286", "output5287", "output5288", "output5289", "output5290", "output5291",
    "output5292", "output5293", "output5294", "output5295", "output5296", "output5297",
    "output5298", "output5299", "output5300", "output5301", "output5302", "output5303",
    "output5304", "output5305", "output5306", "output5307", "output5308", "output5309",
    "output5310", "output5311", "output5312", "output5313", "output5314", "output5315",
    "output5316", "output5317", "output5318", "output5319", "output5320", "output5321",
    "output5322", "output5323", "output5324", "output5325", "output5326", "output5327",
    "output5328", "output5329", "output5330", "output5331", "output5332", "output5333",
    "output5334", "output5335", "output5336", "output5337", "output5338", "output5339",
    "output5340", "output5341", "output5342", "output5343", "output5344", "output5345",
    "output5346", "output5347", "output5348", "output5349", "output5350", "output5351",
    "output5352", "output5353", "output5354", "output5355", "output5356", "output5357",
    "output5358", "output5359", "output5360", "output5361", "output5362", "output5363",
    "output5364", "output5365",
]
reason = "the m_axi pins move to the east edge of the lower leg, their port buffers follow them, and the longer wires get buffers of their own"

# Share of the base revision's 42,858 placed cells (sign-off's placed_cells in run signoff-13)
# that the ECO adds, moves or resizes.
[[goal]]
figure = "eco_changed_cells_share"
value = "(cells_added + cells_moved + cells_resized) / 42858"
max = 0.04
