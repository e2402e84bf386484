source flow/seg/setup.tcl
load_stage 3_place $setup(corners_late)

# CLOCK TREES
# clk_pix enters at the south centre and its tree spreads over the strip; clk_reg serves
# only the register file and the synchronizers beside its pin. The skew bound keeps the
# builder from trading balance for data-path slack.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) -max_skew $clock(max_skew)
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew > [report_path 4_cts.skew.rpt]
report_stage_timing 4_1_tree

# REPAIR AT BOTH CORNERS
repair_timing -hold -hold_margin $clock(hold_margin)
repair_timing -setup -setup_margin $clock(setup_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> [report_path 4_cts.skew.rpt]
report_stage_timing 4_cts
report_checks -path_delay min -group_path_count 5 -format end > [report_path 4_cts.hold.rpt]
save_stage 4_1_cts
