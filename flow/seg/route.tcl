source flow/seg/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts $setup(corners_late)

# GLOBAL ROUTE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -verbose -congestion_report_file [report_path 5_1_congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing 5_1_global

# ANTENNAS AND REPAIR ON GLOBAL ROUTES
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
repair_timing -hold -hold_margin $clock(hold_margin)
repair_timing -setup

# SLEW AND LOAD ON GLOBAL ROUTES
# Sign-off extracts with the kit's slow rules, which give about a tenth more capacitance than
# these estimates, and the detailed route adds detours. The margins keep the repair buffers'
# nets under the limits there too.
repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_2_repair
save_stage 5_1_grt
