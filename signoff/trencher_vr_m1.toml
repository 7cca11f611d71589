include = "signoff/trencher_vr_m1.limits.toml"
design = "eco/m1/design.json"

[files]
# the synthesized netlist of the m1-patched RTL
synth = "build/m1/synth.v"
def = "build/trencher_vr_m1/final/trencher_vr_m1.def"
gds = "build/trencher_vr_m1/final/trencher_vr_m1.gds"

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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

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
start = "build/trencher_vr_f1/final/trencher_vr_f1.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["li1", "via3", "met4", "via4", "met5"]
except = [
    "spare_22_dff",
    "clknet_leaf_5_ring_clk",
    "spare_22_low",
    "u_ring_node._0036_",
    "u_ring_node._0064_",
    "u_ring_node.control_read",
    "u_ring_node.control_read_n",
    "u_ring_node.hold_clear",
    "u_ring_node.hold_next",
    "u_ring_node.hold_on_error",
    "u_ring_node.payload_low[1]",
    "u_ring_node.read_bit1",
    "u_ring_node.read_bit1_n",
    "u_ring_node.start_enable",
    "u_ring_node.start_enable_n",
    "u_ring_node.status_fresh",
    "u_ring_node.u_table_queue.staged_entry[23]",
]
reason = "spare_22_dff is the used spare flip-flop, which joins a leaf net of ring_clk as a new clock sink; the nets after it are those whose li1-to-met1 contacts (mcon) the patch adds, moves or removes on existing li1 pin shapes, with the li1 mask unchanged (make check-layers-m1)"
