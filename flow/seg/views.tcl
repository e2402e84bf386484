source flow/seg/setup.tcl
set ::clock_tree_built 1

# One corner a session, so that each model holds only its own delays.
read_libraries [list $::env(VIEW_CORNER)]
read_db [stage_path final]
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS)/seg.spef
write_timing_model -library_name seg_$::env(VIEW_CORNER) $::env(VIEWS)/seg_$::env(VIEW_CORNER).lib
