source flow/seg/setup.tcl
load_stage 3_place $setup(corners_late)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# FLOORPLAN QUERIES
set core [[block] getCoreArea]
set south_top [microns [$core yMin]]
set north_bottom [microns [$core yMax]]
foreach inst [macro_insts] {
  foreach {pattern row column} $floorplan(macros) {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    if {$row eq "south"} {
      set south_top [expr {max($south_top, [microns [$box yMax]])}]
    } else {
      set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    }
    dict lappend column_edges $column [microns [$box xMin]] [microns [$box xMax]]
  }
}
set channel_y [expr {($south_top + $north_bottom) / 2.0}]
set column_x {}
foreach column [lsort -integer [dict keys $column_edges]] {
  set edges [dict get $column_edges $column]
  lappend column_x [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0}]
}
set pin_box [[[block] findBTerm clk_pix] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

proc nearest_column {x} {
  set best 0
  for {set column 1} {$column < [llength $::column_x]} {incr column} {
    if {abs($x - [lindex $::column_x $column]) < abs($x - [lindex $::column_x $best])} {set best $column}
  }
  return $best
}

proc column_side {column} {
  if {$column < $::centre_column} {return west}
  if {$column > $::centre_column} {return east}
  return centre
}

set centre_column [nearest_column $pin_x]
set side_columns [dict create]
for {set column 0} {$column < [llength $column_x]} {incr column} {
  dict lappend side_columns [column_side $column] $column
}
puts "clock trunk: channel at y [format %.1f $channel_y], columns at x [lmap x $column_x {format %.1f $x}]"

# CLOCK SINKS
# Each sink belongs to a domain, the free clock or one clock gate. Within a domain sinks are
# grouped by the nearest column. A macro clock pin joins the column that holds most of the
# registers on its data pins in its own domain, so that a half-cycle read has its launch and
# capture registers on the same tap.
proc domain_of {iterm} {
  return [[$iterm getNet] getName]
}

proc inst_column {inst} {
  set box [$inst getBBox]
  return [nearest_column [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}

proc macro_register_column {inst} {
  set domain [domain_of [$inst findITerm clk0]]
  set ends {}
  foreach port {0 1} {
    foreach data [list csb$port addr$port\[0\] dout$port\[0\] dout$port\[31\]] {
      if {[$inst findITerm $data] eq "NULL"} continue
      set sta_pin [get_pins [$inst getName]/$data]
      if {[string match dout* $data]} {
        lappend ends {*}[get_fanout -from $sta_pin -endpoints_only]
      } else {
        lappend ends {*}[get_fanin -to $sta_pin -startpoints_only]
      }
    }
  }
  set votes [dict create]
  foreach end $ends {
    if {[get_property $end is_port]} continue
    set register [[block] findInst [get_full_name [get_property $end instance]]]
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [domain_of $clock_pin] ne $domain} continue
    dict incr votes [inst_column $register]
  }
  if {[dict size $votes] == 0} {
    return [inst_column $inst]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

proc group_sinks {net} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set column [macro_register_column $inst]
    } else {
      set column [inst_column $inst]
    }
    dict lappend groups $column $iterm
  }
  set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    -decreasing $groups] 0]
  foreach column [dict keys $groups] {
    if {$column != $largest && [llength [dict get $groups $column]] < $::clock(min_cluster)} {
      dict lappend groups $largest {*}[dict get $groups $column]
      dict unset groups $column
    }
  }
  return $groups
}

set clock_net [[[block] findBTerm clk_pix] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match $::env(CLOCK_GATE_PATTERN) [[$iterm getInst] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set free_groups [group_sinks $clock_net]
foreach column [dict keys $free_groups] {
  dict set free_groups $column [lmap iterm [dict get $free_groups $column] {
    if {[string match $::env(CLOCK_GATE_PATTERN) [[$iterm getInst] getName]]} continue
    set iterm
  }]
}

# TRUNK
# A root at the pin, a hub for each side in the middle of the channel, a repeater in the middle
# of each side's columns, then a tap at the centre of each column's sinks. Every free tap is
# four cells from the pin.
set trunk_nets {}
set taps {}

proc trunk_buffer {name master x y input} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set width [microns [[$inst getMaster] getWidth]]
  $inst setLocation [dbu [snap [expr {$x - $width / 2.0}] $::floorplan(site_width)]] \
    [dbu [snap_down $y $::floorplan(row_height)]]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $net
  return $net
}

proc add_tap {name input sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  }
  set net [trunk_buffer $name $::clock(trunk_buffer) [expr {$sum / [llength $sinks]}] $::channel_y $input]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::taps $name
}

set core_bottom [microns [$core yMin]]
set root [trunk_buffer clk_pix_root $clock(trunk_buffer) $pin_x [expr {$core_bottom + $floorplan(row_height)}] $clock_net]
dict for {side columns} $side_columns {
  set hub($side) [trunk_buffer clk_pix_hub_$side $clock(trunk_buffer) $pin_x $channel_y $root]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap column $columns {lindex $column_x $column}]] / [llength $columns]}]
  set repeater [trunk_buffer clk_pix_$side $clock(trunk_buffer) $mean_x $channel_y $hub($side)]
  foreach column $columns {
    if {[dict exists $free_groups $column]} {
      add_tap clk_pix_tap$column $repeater [dict get $free_groups $column]
    }
  }
}

# A clock gate takes the clock from its side's hub and stands in for the repeater. A buffer
# beside it drives the gated taps, because the gate's own output is too weak for the trunk.
foreach gate $gates {
  set unit [string range [lindex [split [$gate getName] .] 0] 2 end]
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [group_sinks $gated_net]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $hub([column_side [inst_column $gate]])
  lassign [$gate getLocation] x y
  set gate_buffer [trunk_buffer clk_pix_$unit $clock(trunk_buffer) [microns $x] [microns $y] $gated_net]
  dict for {column sinks} $groups {
    add_tap clk_pix_${unit}_tap$column $gate_buffer $sinks
  }
}
detailed_placement

# NON-DEFAULT RULE ON THE TRUNK
# Tap outputs are left to the tree builder.
create_ndr -name $clock(trunk_rule) -spacing $clock(trunk_spacing)
set tap_nets [lmap name $taps {[[block] findNet $name] getName}]
foreach net $trunk_nets {
  if {[$net getName] ni $tap_nets} {
    assign_ndr -ndr $clock(trunk_rule) -net [$net getName]
  }
}

# LEAF TREES
# The builder makes a tree below each tap, and below clk_reg and its gate.
set leaf_nets $tap_nets
set register_net [[[block] findBTerm clk_reg] getNet]
lappend leaf_nets [$register_net getName]
foreach iterm [$register_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) -max_skew $clock(max_skew) \
  -no_tree_balance -clk_nets $leaf_nets
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# CLOCK ARRIVALS
# Late arrivals at the slow corner, derates included.
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found macro $iterm
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]} {
      lappend found gate $iterm
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {__clkbuf_\d+$} [$master getName]]} {
      lappend found {*}[clock_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend found register $iterm
    }
  }
  return $found
}

proc arrival {iterm} {
  return [get_property [get_pins [$iterm getName /]] arrival_max_rise]
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc tap_arrivals {} {
  set result [dict create]
  foreach name $::taps {
    set values {}
    foreach {kind iterm} [clock_sinks [[[[block] findInst $name] findITerm X] getNet]] {
      if {$kind ne "gate"} {lappend values [arrival $iterm]}
    }
    dict set result $name [concat [llength $values] [spread $values]]
  }
  return $result
}

# BALANCE THE TAPS
# The trees below the taps differ in depth and reach, so each tap is padded up to the latest
# one with small buffers ahead of its input, where they drive only the tap. A pad goes in while
# the tap is early by more than half a pad's delay, which is measured on the last pad placed.
set pad_delay $clock(pad_delay)
for {set round 0} {$round < $clock(balance_rounds)} {incr round} {
  set arrivals [tap_arrivals]
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[lmap {name figures} $arrivals {lindex $figures 2}]]
  }
  puts "balance round $round: [lmap {name figures} $arrivals {format %s=%.3f $name [lindex $figures 2]}]"
  set changed 0
  dict for {name figures} $arrivals {
    set early [expr {$target - [lindex $figures 2]}]
    set tap [[block] findInst $name]
    if {$early <= $pad_delay / 2.0} continue
    lassign [$tap getLocation] x y
    insert_buffer -buffer_cell $clock(pad_buffer) -load_pins [list [get_pins $name/A]] \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_pad -net_name ${name}_pad
    set pad [[[[$tap findITerm A] getNet] getFirstDriverTerm] getInst]
    incr changed
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
  if {[info exists pad]} {
    set pad_delay [expr {[arrival [$pad findITerm X]] - [arrival [$pad findITerm A]]}]
  }
}

# ARRIVAL REPORT
# A half-cycle read sees only the skew between a macro's clock pin and the registers that
# drive its inputs or capture its outputs.
proc macro_registers {inst port} {
  set clock_pins [dict create]
  foreach data [list csb$port addr$port\[0\] din$port\[0\] dout$port\[0\] dout$port\[31\]] {
    if {[$inst findITerm $data] eq "NULL"} continue
    set pin [get_pins [$inst getName]/$data]
    if {[string match dout* $data]} {
      set ends [get_fanout -from $pin -endpoints_only]
    } else {
      set ends [get_fanin -to $pin -startpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set register [[block] findInst [get_full_name [get_property $end instance]]]
      set clock_pin [$register findITerm CLK]
      if {$clock_pin ne "NULL"} {dict set clock_pins [$clock_pin getName /] [arrival $clock_pin]}
    }
  }
  return [dict values $clock_pins]
}

proc tap_of {iterm} {
  set inst [[[$iterm getNet] getFirstDriverTerm] getInst]
  while {[$inst getName] ni $::taps} {
    set inst [[[[$inst findITerm A] getNet] getFirstDriverTerm] getInst]
  }
  return [$inst getName]
}

proc macro_report {out} {
  puts $out [format "%-32s %-5s %8s %9s %9s %8s  %s" macro pin arrival registers reg_mean offset tap]
  foreach inst [macro_insts] {
    foreach port {0 1} {
      set clock_pin [$inst findITerm clk$port]
      set registers [macro_registers $inst $port]
      if {$registers eq {}} {
        puts $out [format "%-32s %-5s %8.3f %9d %9s %8s  %s" [$inst getName] clk$port [arrival $clock_pin] 0 - - \
          [tap_of $clock_pin]]
        continue
      }
      set register_mean [lindex [spread $registers] 1]
      puts $out [format "%-32s %-5s %8.3f %9d %9.3f %+8.3f  %s" [$inst getName] clk$port [arrival $clock_pin] \
        [llength $registers] $register_mean [expr {[arrival $clock_pin] - $register_mean}] [tap_of $clock_pin]]
    }
  }
}

proc report_clock_arrivals {stage} {
  global clock
  set leaves {}
  set gate_arrivals {}
  set counts [dict create register 0 macro 0 gate 0]
  foreach {kind iterm} [clock_sinks [[[block] findBTerm clk_pix] getNet]] {
    dict incr counts $kind
    if {$kind eq "gate"} {
      lappend gate_arrivals [arrival $iterm]
    } else {
      lappend leaves [arrival $iterm]
    }
  }
  lassign [spread $leaves] low mean high
  set skew [expr {$high - $low}]
  set latency_verdict [expr {$high <= $clock(latency_target) ? "met" : "VIOLATED"}]
  set skew_verdict [expr {$skew <= $clock(skew_target) ? "met" : "VIOLATED"}]
  set out [open [report_path $stage.clock.rpt] w]
  puts $out "clk_pix late arrivals at ss with derates: [dict get $counts register] registers,\
    [dict get $counts macro] macro clock pins, [dict get $counts gate] clock gates"
  puts $out [format "registers and macro pins: min %.3f mean %.3f max %.3f ns" $low $mean $high]
  puts $out [format "clock gate inputs: min %.3f mean %.3f max %.3f ns" {*}[spread $gate_arrivals]]
  puts $out [format "latency %.3f ns, target %.3f: %s" $high $clock(latency_target) $latency_verdict]
  puts $out [format "skew %.0f ps, target %.0f: %s" [expr {1000 * $skew}] [expr {1000 * $clock(skew_target)}] $skew_verdict]
  puts $out ""
  puts $out [format "%-28s %6s %8s %8s %8s %8s" tap sinks min mean max cell]
  dict for {name figures} [tap_arrivals] {
    set cell [string map {sky130_fd_sc_hd__ ""} [[[[block] findInst $name] getMaster] getName]]
    puts $out [format "%-28s %6d %8.3f %8.3f %8.3f %8s" $name {*}$figures $cell]
  }
  puts $out ""
  macro_report $out
  close $out
  puts [format "clock $stage: clk_pix %.3f to %.3f ns, skew %.0f ps, latency %s, skew %s" \
    $low $high [expr {1000 * $skew}] $latency_verdict $skew_verdict]
}

report_clock_skew > [report_path 4_cts.skew.rpt]
report_clock_arrivals 4_1_tree
report_stage_timing 4_1_tree

# REPAIR AT BOTH CORNERS
repair_timing -hold -hold_margin $clock(hold_margin)
repair_timing -setup -setup_margin $clock(setup_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> [report_path 4_cts.skew.rpt]
report_clock_arrivals 4_cts
report_stage_timing 4_cts
report_checks -path_delay min -group_path_count 5 -format end > [report_path 4_cts.hold.rpt]
save_stage 4_1_cts
