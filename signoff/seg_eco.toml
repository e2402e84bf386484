include = "signoff/seg.limits.toml"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/resynth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# FROZEN
# The change is made on the routed base. Its cells stay in place apart from the decision cells that it
# replaces and the fill that it clears for its own cells.
[frozen]
start = "build/seg/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
# The four cells that formed the old class flop inputs, as the ECO's net search lists them.
except = ["_29194_", "_29195_", "_29196_", "_29204_"]
reason = "the pins, the power grid's met5 straps and the clock tree are frozen for the change, and no base cell moves; only the old decision cells that the change replaces are removed"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/seg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seg_shift.sdc"]

# The layout uses run-time copies of the macros' LEFs with an antenna gate area on every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/seg/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/seg/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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

# TIMING
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no kit cell can drive; the constraints hold them to the design's 0.75 ns"

# POWER
# The met5 straps are fed only at the west and east die edges, as the chip grid continues them.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["met5", 1.000, 1114.460], ["met5", 5014.840, 1114.460], ["met5", 1.000, 964.460], ["met5", 5014.840, 964.460], ["met5", 1.000, 814.460], ["met5", 5014.840, 814.460], ["met5", 1.000, 664.460], ["met5", 5014.840, 664.460], ["met5", 1.000, 514.460], ["met5", 5014.840, 514.460], ["met5", 1.000, 364.460], ["met5", 5014.840, 364.460], ["met5", 1.000, 214.460], ["met5", 5014.840, 214.460], ["met5", 1.000, 64.460], ["met5", 5014.840, 64.460]]
sources.VSS = [["met5", 1.000, 1189.460], ["met5", 5014.840, 1189.460], ["met5", 1.000, 1039.460], ["met5", 5014.840, 1039.460], ["met5", 1.000, 889.460], ["met5", 5014.840, 889.460], ["met5", 1.000, 739.460], ["met5", 5014.840, 739.460], ["met5", 1.000, 589.460], ["met5", 5014.840, 589.460], ["met5", 1.000, 439.460], ["met5", 5014.840, 439.460], ["met5", 1.000, 289.460], ["met5", 5014.840, 289.460], ["met5", 1.000, 139.460], ["met5", 5014.840, 139.460]]
