# CLOCKS
create_clock -name clk_pix -period 10.0 [get_ports clk_pix]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# PIXEL INPUT
set outside [at_mean_arrival clk_pix]
set pix_inputs [get_ports {s_pix_tvalid s_pix_tdata[*] s_pix_tuser[*] s_pix_tlast}]
set_input_delay {*}$outside -max 4.48 $pix_inputs
set_input_delay {*}$outside -min 0.0 $pix_inputs
set_output_delay {*}$outside -max 4.48 [get_ports s_pix_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_pix_tready]

# COMPONENT RECORDS AND BLOCK TAGS
set stream_inputs [get_ports {m_rec_tready m_tag_tready}]
set stream_outputs [get_ports {m_rec_tvalid m_rec_tdata[*] m_rec_tlast m_tag_tvalid m_tag_tdata[*] m_tag_tlast}]
set_input_delay {*}$outside -max 5.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 5.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# REGISTER PORT
set outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$outside -max 10.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_output_delay {*}$outside -max 10.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# RESETS AND TEST INPUTS
# Both resets assert asynchronously and are released through a synchronizer, while scan_en and scan_mode
# are static in functional operation. Each is bounded to one pixel period instead of timed against a clock.
set async_inputs [get_ports {rst_pix_n rst_reg_n scan_en scan_mode}]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# SCAN DATA PORTS
# The chains only shift with scan_en high, and the tester's strobes are timed in the shift mode. In
# operation the scan data ports are quiet, so their paths are bounded like the test inputs above. The
# chains are stitched after placement, and before that these bounds match no path.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# The clocks are asynchronous. Every crossing is a synchronized request or acknowledge level plus data held
# stable while that level is up, so each path is bounded to the faster period and has no hold relation.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_pix]
