# CLOCK LEAVES
# A report, not a check: where the skew of the routed clk_pix tree lies, and what the routed
# balance step (flow/seg/clock_balance_plan.tcl) could move. It reads the final DEF with the
# sign-off extraction as the clock check does, and writes reports/clock_leaves.rpt:
# - each clock group (the free tree from the pin, and each clock gate's tree) with its sinks and
#   their late arrivals at ss below the latest sink of the whole tree;
# - each leaf, the tree cell that drives registers or a macro clock pin, with its sinks;
# - for the earliest leaves, the change at their own sinks and at their siblings' for each size of
#   the leaf and of its parent, and for a clock buffer added ahead of the leaf. The added buffer's
#   new net has no extracted wire, and the parent's net loses its extracted parasitics with it, so
#   those figures come last and are estimates.
source flow/seg/setup.tcl
read_views
read_libraries slow
read_def [stage_path final def]
set ::clock_tree_built 1
read_constraints
set_layers
foreach {layer ohms} $route(via_ohms) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route(signoff_rules)
set spef [report_path clock_leaves.spef]
write_spef $spef
read_spef $spef

# SINKS BY GROUP AND LEAF
# Walked as the clock check walks the tree; loads that it does not time are left out here too.
set sinks {}
proc walk {net group} {
  global sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $::clock(reset_gates) [$inst getName]]} {
      continue
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]} {
      walk [[$inst findITerm GCLK] getNet] [$inst getName]
    } elseif {![$master isBlock] && [regexp $::clock(tree_cells) [$master getName]] &&
              [[$inst findITerm X] getNet] ne "NULL"} {
      walk [[$inst findITerm X] getNet] $group
    } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $group [[[$iterm getNet] getFirstOutput] getInst] [$iterm getName /]]
    }
  }
}
walk [[[block] findBTerm clk_pix] getNet] free

proc late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set groups [dict create]
set leaves [dict create]
set latest 0.0
foreach sink $sinks {
  lassign $sink group leaf pin
  dict lappend groups $group $pin
  dict lappend leaves [$leaf getName] $pin
  set latest [expr {max($latest, [late $pin])}]
}
if {[llength $sinks] < 1000} {
  error "the clk_pix tree reaches only [llength $sinks] sinks"
}

proc below {pins} {
  global latest
  set values [lmap pin $pins {late $pin}]
  return [list [expr {1000 * ($latest - [tcl::mathfunc::max {*}$values])}] \
    [expr {1000 * ($latest - [tcl::mathfunc::min {*}$values])}]]
}

set out [open [report_path clock_leaves.rpt] w]
puts $out [format "clk_pix late arrivals at ss with derates on the sign-off extraction: %d sinks, latest %.3f ns" \
  [llength $sinks] $latest]
puts $out ""
puts $out "groups, in ps below the latest sink"
puts $out [format "%-36s %6s %8s %9s %6s" group sinks latest earliest span]
dict for {group members} $groups {
  lassign [below $members] first last
  puts $out [format "%-36s %6d %8.0f %9.0f %6.0f" $group [llength $members] $first $last [expr {$last - $first}]]
}

set rows {}
dict for {name members} $leaves {
  lassign [below $members] first last
  lappend rows [list $name $first $last [llength $members]]
}
set rows [lsort -real -decreasing -index 2 $rows]
puts $out ""
puts $out "leaves, earliest first, in ps below the latest sink"
puts $out [format "%-36s %-30s %10s %6s %8s %9s" leaf cell location sinks latest earliest]
foreach row $rows {
  lassign $row name first last count
  set inst [[block] findInst $name]
  lassign [$inst getLocation] x y
  puts $out [format "%-36s %-30s %5.0f,%-4.0f %6d %8.0f %9.0f" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $count $first $last]
}

# STEPS
# For the earliest leaves: the mean change at the leaf's own sinks and the earliest change at
# the other sinks below its parent, in ps, for each cell that the balance step may give the leaf
# and the parent. Each trial is undone before the next.
proc mean_of {pins} {
  set values [lmap pin $pins {late $pin}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc siblings_below {parent leaf} {
  global leaves
  set found {}
  foreach iterm [[[$parent findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {$name ne $leaf && [dict exists $leaves $name]} {
      lappend found {*}[dict get $leaves $name]
    }
  }
  return $found
}
set count [expr {[info exists ::env(CLOCK_LEAF_STEPS)] ? $::env(CLOCK_LEAF_STEPS) : 5}]
puts $out ""
puts $out "steps for the $count earliest leaves: change of the leaf's sinks (mean) and of its siblings' sinks (earliest), ps"
set trials {}
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  set name [lindex $row 0]
  set leaf [[block] findInst $name]
  set parent [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || [[$parent getInst] findITerm X] eq "NULL"} continue
  set parent [$parent getInst]
  set own [dict get $leaves $name]
  set others [siblings_below $parent $name]
  set own_before [mean_of $own]
  set others_before [expr {$others eq {} ? 0.0 : [tcl::mathfunc::min {*}[lmap pin $others {late $pin}]]}]
  foreach {which inst} [list leaf $leaf parent $parent] {
    set original [[$inst getMaster] getName]
    foreach size $clock(balance_cells) {
      if {$size eq $original} continue
      replace_cell [$inst getName] $size
      set own_change [expr {1000 * ([mean_of $own] - $own_before)}]
      set others_change [expr {$others eq {} ? 0.0 : 1000 * ([tcl::mathfunc::min {*}[lmap pin $others {late $pin}]] - $others_before)}]
      puts $out [format "%-36s %-6s %-30s -> %-30s %+7.0f %+7.0f" $name $which $original $size $own_change $others_change]
    }
    replace_cell [$inst getName] $original
  }
  lappend trials [list $name $own $own_before]
}
puts $out ""
puts $out "a clock buffer added ahead of the leaf (estimate: the new net has no extracted wire)"
foreach trial $trials {
  lassign $trial name own own_before
  set leaf [[block] findInst $name]
  lassign [$leaf getLocation] x y
  foreach size [lrange $clock(balance_cells) 0 1] {
    set added [insert_buffer -buffer_cell $size -load_pins [list $name/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name leaf_step -net_name leaf_step]
    if {$added eq "" || $added eq "NULL"} {
      error "no buffer was added ahead of $name"
    }
    puts $out [format "%-36s %-30s %+7.0f" $name $size [expr {1000 * ([mean_of $own] - $own_before)}]]
    remove_buffers [list [get_full_name $added]]
    set own_before [mean_of $own]
  }
}
close $out
puts "clock leaves: [dict size $groups] groups, [dict size $leaves] leaves, report [report_path clock_leaves.rpt]"
