source flow/seg/setup.tcl
set ::clock_tree_built 1

# SHIFT MODE HOLD
# In scan mode the port resets drive the flops directly, and the shift constraints time
# them against the tree: their removal checks at the reset synchronizers get hold repair
# here, in a session with the shift constraints alone.
load_stage 4_1_cts $setup(corners_late)
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -format end > [report_path 4_2_shift.hold_before.rpt]
repair_timing -hold -hold_margin $clock(hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_2_shift
report_checks -path_delay min -group_path_count 5 -format end > [report_path 4_2_shift.hold.rpt]
save_stage 4_cts
