include = "signoff/trencher_vr.limits.toml"
design = "design.json"

[files]
synth = "build/trencher_vr/synth.v"
def = "build/trencher_vr/final/trencher_vr.def"
gds = "build/trencher_vr/final/trencher_vr.gds"

# the kit's behavioural model, which the testbench uses as it stands
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement, so the RTL leaves scan_in unread and scan_out tied low"
