# Haedus-SEG 100 MHz speed grade, one flat level, base function
# Same block, outline, memories and bench as the 80 MHz grade. Port budgets keep their share of
# the pixel period (input 44.8%, outputs 50%); the register port and scan shift are unchanged.
kind = "block"
kit = "sky130hd"
cells = 76000                  # twice the 38,000-cell estimate

[limits]
ir_drop_pct = 3.0              # per rail
# The macros have a typical view only. Signed off at ss 1.60 V 100 C and ff 1.95 V -40 C,
# their delays take at least this derate each way; the kit's hd cells measure 1.7 to 2.1
# (ss over tt) and 0.64 to 0.84 (ff over tt) on like arcs.
typical_view_derate_percent = 40

[routing]
top_layer = "met4"             # signals and clocks
top_supply_layer = "met5"      # met5 is the chip grid, supply only

[power]
# 8 and 5 mW at 80 MHz, scaled to 100 MHz
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.25

[timing]
max_delay_ns = 10.0            # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 4.48]
output_ns = [0.0, 4.48]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "m_rec_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[timing.port]]
name = "m_tag_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"                     # clocks, resets and scan ports
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"                     # tester strobes at 20 MHz
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# THROUGHPUT, same cycles per line as the 80 MHz grade
[[goal]]
figure = "bench_stall_cycles"  # input beats refused at full width and pitch
max = 0

[[goal]]
figure = "bench_line_pitch_cycles"
max = 3584

[[goal]]
figure = "bench_line_pixels"
min = 5120

[[goal]]
figure = "bench_lines"
min = 32

# OUTLINE, the 80 MHz grade's strip: 4:1 at 45% starting utilization of that grade
[[goal]]
figure = "die_area_um2"
max = 6310000
