source flow/seg/setup.tcl
set ::clock_tree_built 1
load_stage 5_route $setup(corners_late)

# FILL OUT
# A larger clock cell needs room that the fill took, so the fill is placed again afterwards.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in [concat $route(decaps) $route(fillers)]} {
    odb::dbInst_destroy $inst
  }
}

# CLOCK CELL SIZES AND LEAVES
# One line per change of the plan that flow/seg/clock_balance_plan.tcl (cell sizes, 'CELL MASTER')
# or flow/seg/clock_leaf_plan.tcl (registers moved to another leaf, 'connect INSTANCE PIN NET') made
# on the sign-off extraction. The router reroutes every net whose pins changed.
set plan_name [expr {[info exists ::env(CLOCK_PLAN)] ? $::env(CLOCK_PLAN) : "clock_balance.txt"}]
global_route -start_incremental
set plan [open [report_path $plan_name]]
set count 0
foreach line [split [read $plan] \n] {
  if {[lindex $line 0] eq "connect" && [llength $line] == 4} {
    lassign $line - name pin net
    set iterm [[[block] findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [[block] findNet $net]
    incr count
  } elseif {[llength $line] == 2} {
    replace_cell {*}$line
    incr count
  } elseif {[string trim $line] ne ""} {
    error "unreadable line in $plan_name: $line"
  }
}
close $plan
puts "balance: $count changes from $plan_name"
detailed_placement
check_placement -verbose
global_route -end_incremental

# DETAILED ROUTE OF THE CHANGED NETS
lassign [split $route(signal_layers) -] bottom top
detailed_route -output_drc [report_path 5_route.drc.rpt] -bottom_routing_layer $bottom -top_routing_layer $top
check_antennas -report_file [report_path 5_route.antenna.rpt]

# FILL
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement [concat $route(decaps) $route(fillers)]
global_connect
check_placement -verbose

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules 5_route
report_stage_timing 5_route
save_stage 5_route

# SLEW AT SIGN-OFF EXTRACTION
foreach {layer ohms} $route(via_ohms) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $route(signoff_rules)
write_spef [stage_path 5_route spef]
read_spef [stage_path 5_route spef]
set electrical [report_path 5_route.electrical.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $electrical
report_check_types -max_slew -max_count 10 -digits 3 >> $electrical
puts "slew 5_route: [sta::max_slew_violation_count] pins over the limit at the sign-off extraction"
