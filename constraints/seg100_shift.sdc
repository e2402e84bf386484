# CLOCKS
create_clock -name clk_pix -period 50.0 [get_ports clk_pix]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN SHIFT
# Shift holds scan_en high, which selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# scan_mode bypasses both reset synchronizers, so the tester drives the flops' resets directly.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts, so no reset edge is timed here. The functional
# mode times every reset path, including the joined reset that reaches both ends of each handshake.
set_case_analysis 1 [get_ports {rst_pix_n rst_reg_n}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only. Each factor below is the worst ss/tt or ff/tt ratio of
# like cell arcs, taken as stages of a chain, widened by the 5% above (scripts/macro_derates.py).
# Gate and clock-to-output stages give 2.13 and 0.585 for the delays, and flop setup gives 2.52 for
# the checks.
set_timing_derate -early -cell_delay 0.55 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 2.24 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 2.65 [get_lib_cells */sky130_sram_*]

# Flop hold at ff is 0.572 of typical, which moves the macros' -0.056 ns hold 0.03 ns later once
# widened. An early check derate under 1 counts as a relaxation, so the shift is added to the hold
# uncertainty at the macros' clock pins instead. A pin's uncertainty replaces the clock's there, so
# the setup value is given at those pins again.
set_clock_uncertainty -setup 0.4 [get_pins *u_macro/clk*]
set_clock_uncertainty -hold 0.08 [get_pins *u_macro/clk*]

# DRIVERS AND LOADS
# The SRAM inputs list a slew limit that no cell meets, so the design gets one bound that keeps their pins sane.
set_max_transition 0.75 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {m_rec_* m_tag_*}]

source /opt/signoff/sdc.tcl

# PIXEL DOMAIN PORTS
# Chains 0 to 6 hold only clk_pix flops, chain 7 only clk_reg flops.
set outside [at_mean_arrival clk_pix]
set pix_inputs [get_ports {s_pix_tvalid s_pix_tdata[*] s_pix_tuser[*] s_pix_tlast m_rec_tready m_tag_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_outputs [get_ports {s_pix_tready m_rec_tvalid m_rec_tdata[*] m_rec_tlast m_tag_tvalid m_tag_tdata[*] m_tag_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 10.0 $pix_inputs
set_input_delay {*}$outside -min 0.0 $pix_inputs
set_output_delay {*}$outside -max 10.0 $pix_outputs
set_output_delay {*}$outside -min 0.0 $pix_outputs

# REGISTER DOMAIN PORTS
set outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[7]}]
set_input_delay {*}$outside -max 10.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 10.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# CROSSINGS
# Shift captures nothing through the functional crossings and no chain joins the two domains. The
# crossings keep their operating bound, so the two shift clocks need no phase relation.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
