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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sync.cfg_req", "u_sync.cfg_ack", "u_sync.fetch_req", "u_sync.fetch_ack", "u_sync.status_req", "u_sync.status_ack"]
reason = "four-phase request and acknowledge levels, each through a two-stage seg_sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizers of u_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sync.held_cfg", "u_sync.held_valid", "u_sync.held_status"]
reason = "held stable while the sender's request is up, and taken only on the receiver's synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 28"
