source flow/seg/setup.tcl
set ::clock_tree_built 1
load_stage 5_route $setup(corners_late)

# SIGN-OFF DATABASE
write_db [stage_path final]
write_def [stage_path final def]
write_verilog [stage_path final v]

# HAND-OFF VIEWS
file mkdir $::env(VIEWS)
write_verilog -remove_cells [concat $floorplan(tap_master) $route(fillers) $route(decaps)] $::env(VIEWS)/seg.v
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/seg.lef
write_sdc $::env(VIEWS)/seg.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS)/seg.spef
