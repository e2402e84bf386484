source flow/lib.tcl
source flow/seg/settings.tcl
# A speed grade's settings stand over the base's.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# LAYOUT TOOL OPTIONS
# A layout tool's options beyond OpenROAD's come from the file that LAYOUT_OPTIONS names,
# which reads the settings. OpenROAD runs without one.
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

proc load_netlist {corners} {
  read_views
  read_libraries $corners
  read_verilog $::env(BUILD)/synth.v
  link_design $::env(TOP)
  read_constraints
}

proc load_stage {name corners} {
  read_libraries $corners
  read_db [stage_path $name]
  read_constraints
  set_layers
}

proc set_layers {} {
  global route
  set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
}
