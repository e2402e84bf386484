# SETTINGS OF THE 100 MHZ GRADE
# Read after settings.tcl when the grade is built; what is not set here is the base's.

# POWER GRID
# The macros' budgets scale with the clock, 8 and 5 mW at 80 MHz.
set grid(macro_mw) {sky130_sram_2kbyte_1rw1r_32x512_8 10.0 sky130_sram_1kbyte_1rw1r_32x256_8 6.25}
set grid(logic_mw) 25.0

# CLOCK TREE
# The tree is balanced on estimates from the extraction engine nearest to sign-off's. With the
# base's estimates the routed tree came 80 ps wider than the tree stage had found it.
set clock(signoff_forecast) 1

# CLOCK BALANCE ON THE ROUTED TREE
# The routed tree is resized on the sign-off extraction so that its sinks fall within this window
# below the latest one (flow/seg/clock_balance_plan.tcl).
set clock(balance_window) 0.09             ;# ns
set clock(balance_passes) 2
set clock(balance_cells) {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
