source flow/lib.tcl
source flow/seg/settings.tcl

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
