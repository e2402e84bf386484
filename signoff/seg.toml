include = "signoff/seg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/seg/synth.v"
def = "build/seg/final.def"
gds = "build/seg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/seg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after the first global placement"
