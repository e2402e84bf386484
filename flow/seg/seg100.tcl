# SETTINGS OF THE 100 MHZ GRADE
# Read after settings.tcl when the grade is built; what is not set here is the base's.

# POWER GRID
# The macros' budgets scale with the clock, 8 and 5 mW at 80 MHz.
set grid(macro_mw) {sky130_sram_2kbyte_1rw1r_32x512_8 10.0 sky130_sram_1kbyte_1rw1r_32x256_8 6.25}
set grid(logic_mw) 25.0
