source flow/seg/setup.tcl
load_stage 3_place $setup(corners_late)

# ESTIMATES FOR THE TREE
# The tree is balanced on estimates that follow sign-off's slow extraction deck. On the
# layer values of setRC.tcl its long branches came out up to 0.3 ns early once routed.
forecast_extraction $route(signoff_rules)

# CLOCK GATES AND IDLE PORTS
# Each gate stands at the centre of its registers before the tree is built (flow/seg/clock_distribution.tcl).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/seg/clock_distribution.tcl
copy_gates_by_region
detailed_placement
set idle_gates [detach_reset_gates]

# CLOCK TREES
# clk_pix enters at the south centre, and its tree spreads over the 5 mm strip through the
# channels between the macros; clk_reg serves only the register file and the synchronizers
# beside its pin. The upper half of each tree gets double spacing. The tree gets no dummy loads,
# which would stand as clock buffers without an output net. The layout tool's own options (a
# skew bound and copies of far clock gates) are added where it runs this stage. Tree cells
# stand at most 1 mm apart, because a 1.4 mm trunk took a fifth more capacitance in sign-off's
# extraction than in the layout's and made half of the strip late.
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) -apply_ndr $clock(ndr_levels) \
  -dont_use_dummy_load -distance_between_buffers $clock(buffer_distance) {*}[tool_options clock_tree_synthesis]

# SINKS BACK ON THE TREE
attach_reset_gates $idle_gates
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# CLOCK ARRIVALS
# The project's measure of the tree (flow/seg/clock_arrivals.tcl), also used by the clock check.
source flow/seg/clock_arrivals.tcl

report_clock_skew > [report_path 4_cts.skew.rpt]
report_clock_arrivals 4_1_tree
report_stage_timing 4_1_tree

# REPAIR AT BOTH CORNERS
repair_timing -hold -hold_margin $clock(hold_margin)
repair_timing -setup -setup_margin $clock(setup_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> [report_path 4_cts.skew.rpt]
report_clock_arrivals 4_cts
report_stage_timing 4_cts
report_checks -path_delay min -group_path_count 5 -format end > [report_path 4_cts.hold.rpt]
save_stage 4_1_cts
