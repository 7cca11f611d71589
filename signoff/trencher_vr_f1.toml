include = "signoff/trencher_vr_f1.limits.toml"
design = "eco/f1/design.json"

[files]
# the synthesized netlist of the patched RTL, from which the ECO copies the changed registers' logic
synth = "build/f1/synth.v"
def = "build/trencher_vr_f1/final/trencher_vr_f1.def"
gds = "build/trencher_vr_f1/final/trencher_vr_f1.gds"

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
start = "build/trencher_vr/final/trencher_vr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# clock_tree: the three registers of the change, which join leaf buffers of their clocks, and
# the spare flops, whose clock pins are tied low. placement: the gates of the old logic in front
# of ring_out_data[3], which the sweep removes once the copied logic drives that register (names
# from the patch stage's report, reports/f1_patch.txt). Filler and decap where new cells go are
# not counted by the check.
except = [
    "u_ring_node.status_hold[40]$_DFF_P_", "u_ring_node.write_error$_DFF_PN0_",
    "u_ring_node.write_error_copy$_DFFE_PN0P_", "spare_*_dff",
    "u_ring_node._2539_", "u_ring_node._2540_", "u_ring_node._2541_", "u_ring_node._2542_",
    "u_ring_node._2543_", "u_ring_node._2544_", "u_ring_node._2545_", "u_ring_node._2546_",
    "u_ring_node._2547_", "u_ring_node._2548_",
]
reason = "the change adds three registers as clock sinks and spare flops on no clock, and its sweep removes the gates that only the replaced logic of ring_out_data[3] used"

# Share of the start revision's 42858 placed cells (trencher_vr in run signoff-13), filler, decap,
# taps and SRAMs left out, that the ECO adds, moves or resizes, spares included.
[[goal]]
figure = "eco_changed_cells_share"
value = "(cells_added + cells_moved + cells_resized) / 42858"
max = 0.04
