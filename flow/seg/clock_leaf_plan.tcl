# CLOCK LEAVES ON THE ROUTED TREE
# The last part of the routed balance step, after the cell sizes (flow/seg/clock_balance_plan.tcl):
# registers move between neighbouring leaves of one clock group, so that a leaf below a window of
# clock(leaf_window) under the latest sink moves later through its own load, by 3 to 8 ps a
# register and up to clock(leaf_moves) registers. It takes them from a neighbour that stays inside
# the window as it comes earlier. Only leaf nets change, and no cell. Like the size plan, this step only plans, on the
# sign-off extraction of the DEF in the open tool: it writes one line per register,
# 'connect INSTANCE CLK NET', which flow/seg/clock_balance.tcl applies in the layout tool before
# rerouting. A register keeps its clock gate, and the scan chains are not touched.
source flow/seg/setup.tcl
set ::clock_tree_built 1

read_views
read_libraries slow
read_def [stage_path 5_route def]
read_constraints
set_layers
foreach {layer ohms} $route(via_ohms) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route(signoff_rules)
set spef [report_path clock_leaf.spef]
write_spef $spef
read_spef $spef

proc late {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# TREE
# As the clock check walks it. A leaf is a tree cell that drives registers; its group is the clock
# gate or gate copy above it, or the free tree from the pin. Macro clock pins stay where they are.
set leaf_group [dict create]
set leaf_registers [dict create]
set fixed_sinks [dict create]
set fixed_leaves [dict create]
set arrival [dict create]
set where [dict create]
proc walk {net group} {
  global leaf_group leaf_registers fixed_sinks fixed_leaves arrival where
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
      set driver [[$net getFirstOutput] getInst]
      set leaf [$driver getName]
      set pin [$iterm getName /]
      dict set arrival $pin [late $pin]
      if {[$master isBlock]} {
        dict set fixed_leaves $leaf 1
        dict set fixed_sinks $pin 1
      } elseif {[regexp $::clock(tree_cells) [[$driver getMaster] getName]]} {
        dict set leaf_group $leaf $group
        dict lappend leaf_registers $leaf [$inst getName]
        dict set where [$inst getName] [center $inst]
      } else {
        dict set fixed_sinks $pin 1
      }
    }
  }
}
walk [[[block] findBTerm clk_pix] getNet] free

set values [dict values $arrival]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set high $latest
set low [expr {$high - $clock(leaf_window)}]
puts [format "leaves: %d sinks, %d leaves, skew %.1f ps, window %.3f to %.3f ns" [dict size $arrival] \
  [dict size $leaf_registers] [expr {1000 * ($latest - $earliest)}] $low $high]

proc outside {value} {
  global low high
  if {$value < $low} {
    return [expr {($low - $value) ** 2}]
  }
  if {$value > $high} {
    return [expr {($value - $high) ** 2}]
  }
  return 0.0
}

# LOAD SENSITIVITY
# How far each leaf's registers move for each fF of load on the leaf net, from two lumped loads on
# the net. The lumped load replaces the net's extracted wire for the rest of this session, so the
# routed arrivals are all read first (above).
set sensitivity [dict create]
dict for {leaf registers} $leaf_registers {
  set net [get_nets -of_objects [get_pins $leaf/X]]
  set probe [lindex $registers 0]/CLK
  set_load 0.010 $net
  set first [late $probe]
  set_load 0.020 $net
  set second [late $probe]
  dict set sensitivity $leaf [expr {($second - $first) / 0.010}]
}

# MOVES
# A register's load is its clock pin and the wire from it to the nearest register of the net it
# joins or leaves. Each move is judged on the registers of both leaves: kept where it brings them
# closer to the window, keeps every register within the tree's span, and leaves no leaf with more
# than clock(leaf_moves) registers added or taken away. A move must gain at least clock(leaf_gain)
# on the squared distances, and a register moves once. The moved register takes its new leaf's
# arrival. Leaves and registers are visited in name order, so the plan repeats exactly.
proc distance {a b} {
  global where
  lassign [dict get $where $a] ax ay
  lassign [dict get $where $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {register others} {
  set best inf
  foreach other $others {
    if {$other eq $register} continue
    set best [expr {min($best, [distance $register $other])}]
  }
  return $best
}

proc register_load {register others} {
  global clock
  return [expr {1e-3 * ($clock(leaf_pin_ff) + $clock(leaf_wire_ff) * min([nearest $register $others], $clock(leaf_reach)))}]
}

proc leaf_center {leaf} {
  global leaf_registers where
  set xs [lmap register [dict get $leaf_registers $leaf] {lindex [dict get $where $register] 0}]
  set ys [lmap register [dict get $leaf_registers $leaf] {lindex [dict get $where $register] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc leaf_cost {leaf shift} {
  global leaf_registers arrival
  set total 0.0
  foreach register [dict get $leaf_registers $leaf] {
    set total [expr {$total + [outside [expr {[dict get $arrival $register/CLK] + $shift}]]}]
  }
  return $total
}

proc leaf_span {leaf shift} {
  global leaf_registers arrival
  set values [lmap register [dict get $leaf_registers $leaf] {expr {[dict get $arrival $register/CLK] + $shift}}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Leaves that also drive a macro clock pin keep their registers.
foreach leaf [dict keys $fixed_leaves] {
  if {[dict exists $leaf_registers $leaf]} {
    dict unset leaf_registers $leaf
  }
}
set centers [dict create]
set settled [dict create]
set moved [dict create]
foreach leaf [lsort [dict keys $leaf_registers]] {
  dict set centers $leaf [leaf_center $leaf]
  dict set moved $leaf 0
}
set lines {}
for {set pass 0} {$pass < $clock(leaf_passes)} {incr pass} {
  set changed 0
  foreach leaf [lsort [dict keys $leaf_registers]] {
    if {[leaf_cost $leaf 0.0] == 0.0} continue
    lassign [dict get $centers $leaf] x y
    set best ""
    set best_gain 1e-9
    foreach other [lsort [dict keys $leaf_registers]] {
      if {$other eq $leaf || [dict get $leaf_group $other] ne [dict get $leaf_group $leaf]} continue
      lassign [dict get $centers $other] ox oy
      if {abs($ox - $x) + abs($oy - $y) > $clock(leaf_reach)} continue
      set from $other
      set to $leaf
      if {[llength [dict get $leaf_registers $from]] <= 2} continue
      if {abs([dict get $moved $from] - 1) > $clock(leaf_moves) || abs([dict get $moved $to] + 1) > $clock(leaf_moves)} continue
      set candidates [lsort [lmap name [dict get $leaf_registers $from] {
        if {[dict exists $settled $name]} continue
        set name
      }]]
      if {$candidates eq {}} continue
      set register [lindex [lsort -real -index 1 [lmap register $candidates {
        list $register [nearest $register [dict get $leaf_registers $to]]}]] 0 0]
      set gain_from [expr {-[dict get $sensitivity $from] * [register_load $register [dict get $leaf_registers $from]]}]
      set gain_to [expr {[dict get $sensitivity $to] * [register_load $register [dict get $leaf_registers $to]]}]
      set before [expr {[leaf_cost $from 0.0] + [leaf_cost $to 0.0]}]
      set from_rest [lsearch -all -inline -not -exact [dict get $leaf_registers $from] $register]
      set total 0.0
      foreach name $from_rest {
        set total [expr {$total + [outside [expr {[dict get $arrival $name/CLK] + $gain_from}]]}]
      }
      set to_mean [expr {[tcl::mathop::+ {*}[lmap name [dict get $leaf_registers $to] {dict get $arrival $name/CLK}]] /
        [llength [dict get $leaf_registers $to]]}]
      set total [expr {$total + [leaf_cost $to $gain_to] + [outside [expr {$to_mean + $gain_to}]]}]
      lassign [leaf_span $to $gain_to] to_first to_last
      set from_values [lmap name $from_rest {expr {[dict get $arrival $name/CLK] + $gain_from}}]
      if {[tcl::mathfunc::min $to_first {*}$from_values] < $earliest || [tcl::mathfunc::max $to_last {*}$from_values] > $latest} continue
      if {$before - $total > $best_gain && $before - $total >= $clock(leaf_gain) ** 2} {
        set best_gain [expr {$before - $total}]
        set best [list $register $from $to $gain_from $gain_to $to_mean]
      }
    }
    if {$best eq ""} continue
    lassign $best register from to gain_from gain_to to_mean
    dict set leaf_registers $from [lsearch -all -inline -not -exact [dict get $leaf_registers $from] $register]
    foreach name [dict get $leaf_registers $from] {
      dict set arrival $name/CLK [expr {[dict get $arrival $name/CLK] + $gain_from}]
    }
    foreach name [dict get $leaf_registers $to] {
      dict set arrival $name/CLK [expr {[dict get $arrival $name/CLK] + $gain_to}]
    }
    dict set arrival $register/CLK [expr {$to_mean + $gain_to}]
    dict lappend leaf_registers $to $register
    dict incr moved $from -1
    dict incr moved $to 1
    dict set settled $register 1
    lappend lines [list connect $register CLK [[[[[block] findInst $to] findITerm X] getNet] getName]]
    puts [format "leaf move %-44s from %-28s (%+5.1f ps) to %-28s (%+5.1f ps)" $register $from [expr {1000 * $gain_from}] \
      $to [expr {1000 * $gain_to}]]
    incr changed
  }
  if {$changed == 0} break
}

# PLAN
set values [dict values $arrival]
set plan [open [report_path [expr {[info exists ::env(CLOCK_PLAN)] ? $::env(CLOCK_PLAN) : "clock_leaf.txt"}]] w]
foreach line $lines {
  puts $plan $line
}
close $plan
puts [format "leaves: %d registers moved, skew %.1f ps expected, %.3f to %.3f ns" [llength $lines] \
  [expr {1000 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
