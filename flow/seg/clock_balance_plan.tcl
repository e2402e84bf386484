# CLOCK BALANCE ON THE ROUTED TREE
# Sizes for the clk_pix tree cells of the routed layout, chosen on the sign-off extraction of its
# DEF in the open tool, as the clock check measures. The tree builder balances on estimates, and
# once routed the free registers at the east end came 80 to 110 ps earlier than estimated while the
# tagger's gated tree did not move. This step only plans: it writes one line per cell, the cell and
# its new size, which flow/seg/clock_balance.tcl applies in the layout tool before rerouting.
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
set spef [report_path clock_balance.spef]
write_spef $spef
read_spef $spef

# TREE
# Sinks are the registers and macro clock pins that the clock check counts. Antenna diodes and
# cells with an open output on clock nets are left out.
set sinks {}
set kinds [dict create]
set parent [dict create]
set tree_cells {}
proc walk {net up} {
  global sinks kinds parent tree_cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match $::clock(reset_gates) [$inst getName]]} {
      continue
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]} {
      dict set parent [$inst getName] $up
      lappend tree_cells [$inst getName]
      walk [[$inst findITerm GCLK] getNet] [$inst getName]
    } elseif {![$master isBlock] && [regexp $::clock(tree_cells) [$master getName]] &&
              [[$inst findITerm X] getNet] ne "NULL"} {
      dict set parent [$inst getName] $up
      lappend tree_cells [$inst getName]
      walk [[$inst findITerm X] getNet] [$inst getName]
    } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      set pin [get_pins [$iterm getName /]]
      lappend sinks $pin $up
      dict set kinds $pin [expr {[$master isBlock] ? "macro" : "register"}]
    }
  }
}
walk [[[block] findBTerm clk_pix] getNet] ROOT

proc ancestors {name} {
  global parent
  set found {}
  while {$name ne "ROOT"} {
    lappend found $name
    set name [dict get $parent $name]
  }
  return $found
}

set members [dict create]
set leaf_cells [dict create]
set sink_pins {}
foreach {pin up} $sinks {
  lappend sink_pins $pin
  if {[dict get $kinds $pin] eq "register"} {
    dict set leaf_cells $up 1
  }
  foreach cell [ancestors $up] {
    dict lappend members $cell $pin
  }
}

# WINDOW
# The window lies clock(balance_top) below the latest arrival, so that the latest leaves, which are
# few on both grades, are brought earlier while the early ones are brought later. No cell may
# make any sink later than the latest or earlier than the earliest of the tree as routed.
set arrivals [dict create]
foreach pin $sink_pins {
  dict set arrivals $pin [get_property $pin arrival_max_rise]
}
set values [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set high [expr {$latest - $clock(balance_top)}]
set low [expr {$high - $clock(balance_window)}]
puts [format "balance: %d sinks, %d tree cells, skew %.1f ps, window %.3f to %.3f ns" [llength $sink_pins] \
  [llength $tree_cells] [expr {1000 * ($latest - $earliest)}] $low $high]

proc outside {arrival} {
  global low high
  if {$arrival < $low} {
    return [expr {($low - $arrival) ** 2}]
  }
  if {$arrival > $high} {
    return [expr {($arrival - $high) ** 2}]
  }
  return 0.0
}

proc group_cost {group} {
  global arrivals
  set total 0.0
  foreach pin $group {
    set total [expr {$total + [outside [dict get $arrivals $pin]]}]
  }
  return $total
}

proc group_span {group} {
  global arrivals
  set values {}
  foreach pin $group {
    lappend values [dict get $arrivals $pin]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# SIZING
# Cells are visited from the root down. A new size changes the load on the cell's driver, so it
# is judged on every sink below that driver. It is kept where it brings those sinks closer to the
# window, keeps every sink within the tree's routed span, and leaves no register or macro clock
# pin with a slower edge than the worst of its kind in the tree as built: sign-off limits the
# clock slew at the registers more tightly than the library does (150 ps at tt). Every tree cell
# may take any clock buffer or plain buffer size, a cell above the leaves may also become a clock
# delay cell, and the clock gates and their copies take the gate cell's sizes, each moving one
# gated group at once.
set slew_violations [sta::max_slew_violation_count]
set slew_limits [dict create register 0.0 macro 0.0]
foreach pin $sink_pins {
  set kind [dict get $kinds $pin]
  dict set slew_limits $kind [expr {max([dict get $slew_limits $kind], [get_property $pin slew_max])}]
}
set by_depth [lsort -integer -index 1 [lmap cell $tree_cells {list $cell [llength [ancestors $cell]]}]]
set sizes [dict create]
for {set pass 0} {$pass < $clock(balance_passes)} {incr pass} {
  set changed 0
  foreach item $by_depth {
    set cell [lindex $item 0]
    set driver [dict get $parent $cell]
    if {$driver eq "ROOT" || ![dict exists $members $cell]} continue
    lassign [group_span [dict get $members $cell]] first last
    if {$first >= $low && $last <= $high} continue

    set group [dict get $members $driver]
    set before [group_cost $group]
    set master [[[block] findInst $cell] getMaster]
    set best ""
    set best_gain 1e-7
    if {[string match $::env(CLOCK_GATE_PATTERN) $cell]} {
      set sizes_here $clock(balance_gates)
    } elseif {[dict exists $leaf_cells $cell]} {
      set sizes_here $clock(balance_cells)
    } else {
      set sizes_here [concat $clock(balance_cells) $clock(balance_delays)]
    }
    foreach size $sizes_here {
      if {$size eq [$master getName]} continue
      replace_cell $cell $size
      set cost 0.0
      set trial {}
      set slow 0
      foreach pin $group {
        set arrival [get_property $pin arrival_max_rise]
        lappend trial $arrival
        set cost [expr {$cost + [outside $arrival]}]
        if {[get_property $pin slew_max] > [dict get $slew_limits [dict get $kinds $pin]]} {
          set slow 1
        }
      }
      if {[tcl::mathfunc::min {*}$trial] < $earliest || [tcl::mathfunc::max {*}$trial] > $latest} continue
      if {$slow} continue
      if {[sta::max_slew_violation_count] > $slew_violations} continue
      if {$before - $cost > $best_gain} {
        set best_gain [expr {$before - $cost}]
        set best $size
      }
    }
    if {$best eq ""} {
      replace_cell $cell [$master getName]
      continue
    }
    replace_cell $cell $best
    foreach pin $group {
      dict set arrivals $pin [get_property $pin arrival_max_rise]
    }
    dict set sizes $cell $best
    incr changed
  }
  if {$changed == 0} break
}

# PLAN
set values [dict values $arrivals]
set plan [open [report_path [expr {[info exists ::env(CLOCK_PLAN)] ? $::env(CLOCK_PLAN) : "clock_balance.txt"}]] w]
dict for {cell size} $sizes {
  puts $plan "$cell $size"
}
close $plan
puts [format "balance: %d cells resized, skew %.1f ps expected, %.3f to %.3f ns, register slew at most %.3f ns" [dict size $sizes] \
  [expr {1000 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $slew_limits register]]
