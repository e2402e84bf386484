# CLK_PIX DISTRIBUTION
# Procedures of the tree stage: the clock pin, the clock gates, the macros and the register groups
# are found by query, so that both grades share them.

proc clock_net {} {
  return [[[block] findBTerm clk_pix] getNet]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [inst_center $inst]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]
}

proc clock_gates {} {
  set gates {}
  foreach iterm [[clock_net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

proc net_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# REGIONS
# The core is cut into equal columns along the strip, one tap of the trunk each.
proc region_of {x} {
  global clock
  set core [[block] getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $clock(regions)}]
  set region [expr {int(($x - [$core xMin]) / $width)}]
  return [expr {max(0, min($clock(regions) - 1, $region))}]
}

proc region_center_x {region} {
  global clock
  set core [[block] getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $clock(regions)}]
  return [expr {round([$core xMin] + ($region + 0.5) * $width)}]
}

# GATE COPIES
# A gate's sinks are taken by region, and a region's share is cut along x into parts of at most
# clock(copy_max_sinks), so that no gated branch is much deeper than the rest. The gate keeps the
# largest part, and every other part of at least clock(copy_sinks) sinks gets a copy of the gate
# at its centre. Sinks of a region with fewer go to the nearest part. A copy takes the gate's
# enable and test enable, so every copy opens and closes with the gate.
proc split_by_x {list} {
  global clock
  set list [lsort -command [list apply {{a b} {
    expr {[lindex [iterm_center $a] 0] - [lindex [iterm_center $b] 0]}}}] $list]
  set count [expr {int(ceil([llength $list] / double($clock(copy_max_sinks))))}]
  set size [expr {int(ceil([llength $list] / double($count)))}]
  set parts {}
  for {set start 0} {$start < [llength $list]} {incr start $size} {
    lappend parts [lrange $list $start [expr {$start + $size - 1}]]
  }
  return $parts
}

proc copy_gates_by_region {} {
  global clock
  foreach gate [clock_gates] {
    set sinks [dict create]
    foreach iterm [net_sinks [[$gate findITerm GCLK] getNet]] {
      dict lappend sinks [region_of [lindex [iterm_center $iterm] 0]] $iterm
    }
    set parts {}
    set left {}
    dict for {region list} $sinks {
      if {[llength $list] < $clock(copy_sinks)} {
        lappend left $region $list
        continue
      }
      foreach part [split_by_x $list] {
        lappend parts [list $region $part]
      }
    }
    if {$parts eq {}} {
      set parts [list [list 0 {}]]
    }
    foreach {region list} $left {
      set nearest [lindex [lsort -command [list apply {{at a b} {
        expr {abs([lindex $a 0] - $at) - abs([lindex $b 0] - $at)}}} $region] $parts] 0]
      set index [lsearch -exact $parts $nearest]
      lset parts $index 1 [concat [lindex $nearest 1] $list]
    }
    set parts [lsort -integer -decreasing -command [list apply {{a b} {
      expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}] $parts]

    set number 0
    set drivers {}
    foreach part $parts {
      lassign $part region list
      if {$number == 0} {
        set driver $gate
      } else {
        set name "clone_${number}_[string map {. _} [$gate getName]]"
        set driver [odb::dbInst_create [block] [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create [block] "${name}_gclk"]
        $net setSigType CLOCK
        [$driver findITerm GCLK] connect $net
        foreach iterm $list {
          $iterm disconnect
          $iterm connect $net
        }
      }
      incr number
      lappend drivers $driver $region
    }
    foreach {driver region} $drivers {
      set sinks_now [net_sinks [[$driver findITerm GCLK] getNet]]
      set xs [lmap iterm $sinks_now {lindex [iterm_center $iterm] 0}]
      set ys [lmap iterm $sinks_now {lindex [iterm_center $iterm] 1}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      puts [format "clock gate %-36s region %d, %4d sinks, at %.1f %.1f um" [$driver getName] $region \
        [llength $sinks_now] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
}

# TRUNK
# clk_pix runs from its pin to the middle of the core and from there along the central channel as
# a binary tree of equal arms, one tap at the middle of each region. Every branch point has one
# driver for each of its two arms, and the pin drives the first pair directly. With one cell at a
# branch point driving both arms, the trunk took 1.95 ns to the taps. Arms of equal length and load
# keep the trunk balanced whatever the extraction makes of its wire. Each tap drives the free
# registers and the gate copies of its region, and the tree builder then builds one local tree
# under each tap and under each gate.
proc build_trunk {} {
  global clock
  set core [[block] getCoreArea]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  set pin [clock_net]
  set taps [trunk_node $pin [$core xMin] [$core xMax] $clock(regions) $y {}]

  set free [dict create]
  foreach iterm [net_sinks $pin] {
    set inst [$iterm getInst]
    if {[string match "clock_trunk_*" [$inst getName]]} continue
    set region [region_of [lindex [iterm_center $iterm] 0]]
    $iterm disconnect
    if {[is_clock_gate $inst]} {
      $iterm connect [lindex $taps $region]
    } else {
      dict lappend free $region $iterm
    }
  }

  # Free registers hang on buffers of their own at each tap, beside the region's gates, in parts of
  # at most clock(copy_max_sinks) along x, as the gated registers do.
  dict for {region list} $free {
    set tap [lindex $taps $region]
    set number 0
    foreach part [split_by_x $list] {
      set xs [lmap iterm $part {lindex [iterm_center $iterm] 0}]
      set ys [lmap iterm $part {lindex [iterm_center $iterm] 1}]
      set net [trunk_cell $tap "free_${region}_$number" [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      foreach iterm $part {
        $iterm connect $net
      }
      incr number
    }
  }
  foreach tap $taps {
    puts [format "clock tap %-24s %4d sinks" [$tap getName] [llength [net_sinks $tap]]]
  }
  return $taps
}

proc iterm_center_bterm {} {
  set box [[[block] findBTerm clk_pix] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_cell {input name x y} {
  global clock
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $clock(trunk_buffer)] "clock_trunk_$name"]
  [$cell findITerm A] connect $input
  set net [odb::dbNet_create [block] "clock_trunk_${name}_net"]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $net
}

proc trunk_node {input low high count y name} {
  set middle [expr {($low + $high) / 2}]
  if {$count == 1} {
    return [list [trunk_cell $input "tap_$name" $middle $y]]
  }
  set taps {}
  foreach {side from to} [list w $low $middle e $middle $high] {
    set arm [trunk_cell $input "arm_$name$side" $middle $y]
    lappend taps {*}[trunk_node $arm $from $to [expr {$count / 2}] $y $name$side]
  }
  return $taps
}

proc clock_gates_below {nets} {
  set gates {}
  foreach net $nets {
    foreach iterm [net_sinks $net] {
      if {[is_clock_gate [$iterm getInst]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  return $gates
}

# GROUP DELAYS
# Every register hangs below one group driver at a tap: a clock gate, a copy of one, or the tap's
# free buffer. The groups' local trees end at different times, so every driver but the latest is
# padded with clock delay cells ahead of its input until the mean arrival of its sinks comes within
# clock(tap_tolerance) of the latest group's. Padded by tap alone, the gated and free groups of a
# tap still lay 230 ps apart.
proc tap_sinks {net} {
  set found {}
  foreach {kind iterm} [clock_sinks $net] {
    if {$kind eq "register" || $kind eq "macro"} {
      lappend found [get_pins [$iterm getName /]]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A pad that overshoots is judged at three times its excess, since later pads can add delay but
# never take it back.
proc pad_error {excess} {
  return [expr {$excess > 0.0 ? 3.0 * $excess : -$excess}]
}

proc group_drivers {taps} {
  set drivers {}
  foreach tap $taps {
    foreach iterm [net_sinks $tap] {
      lappend drivers {*}[group_drivers_below [$iterm getInst]]
    }
  }
  return $drivers
}

# The group drivers under a tap: its gates and free buffers, through the builder's cells above them.
proc group_drivers_below {inst} {
  if {[is_clock_gate $inst] || [string match clock_trunk_free_* [$inst getName]]} {
    return [list $inst]
  }
  if {![regexp $::clock(tree_cells) [[$inst getMaster] getName]] || [[$inst findITerm X] getNet] eq "NULL"} {
    return {}
  }
  set found {}
  foreach iterm [net_sinks [[$inst findITerm X] getNet]] {
    lappend found {*}[group_drivers_below [$iterm getInst]]
  }
  return $found
}

proc driver_pins {driver} {
  return [expr {[is_clock_gate $driver] ? {CLK GCLK} : {A X}}]
}

proc pad_groups {taps} {
  global clock
  set sinks [dict create]
  set means [dict create]
  set drivers [group_drivers $taps]
  foreach driver $drivers {
    lassign [driver_pins $driver] in out
    dict set sinks $driver [tap_sinks [[$driver findITerm $out] getNet]]
    dict set means $driver [mean_arrival [dict get $sinks $driver]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set padded [dict create]
  foreach driver $drivers {
    lassign [driver_pins $driver] in out
    set count 0
    set cells {}
    while {$target - [dict get $means $driver] > $clock(tap_tolerance) && $count < 6} {
      set input [$driver findITerm $in]
      set feed [$input getNet]
      set name "clock_pad_[string map {. _} [$driver getName]]_$count"
      set pad [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $clock(tap_pads) 0]] $name]
      [$pad findITerm A] connect $feed
      set net [odb::dbNet_create [block] "${name}_net"]
      $net setSigType CLOCK
      [$pad findITerm X] connect $net
      $input disconnect
      $input connect $net
      $pad setLocation {*}[inst_center $driver]
      $pad setPlacementStatus PLACED
      set best ""
      set best_error [expr {abs($target - [dict get $means $driver])}]
      foreach master $clock(tap_pads) {
        replace_cell $name $master
        estimate_parasitics -placement
        set error [pad_error [expr {[mean_arrival [dict get $sinks $driver]] - $target}]]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      if {$best eq ""} {
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
      }
      replace_cell $name $best
      estimate_parasitics -placement
      dict set means $driver [mean_arrival [dict get $sinks $driver]]
      lappend cells $pad
      incr count
    }

    # The pads, and a free buffer itself, are then sized for the nearest mean.
    lappend cells $driver
    foreach cell $cells {
      if {$cell eq $driver} {
        set masters [expr {[is_clock_gate $driver] ? $clock(balance_gates) : $clock(balance_cells)}]
      } else {
        set masters $clock(tap_pads)
      }
      set best [[$cell getMaster] getName]
      set best_error [expr {abs($target - [dict get $means $driver])}]
      foreach master $masters {
        replace_cell [$cell getName] $master
        estimate_parasitics -placement
        set error [expr {abs($target - [mean_arrival [dict get $sinks $driver]])}]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      replace_cell [$cell getName] $best
      estimate_parasitics -placement
      dict set means $driver [mean_arrival [dict get $sinks $driver]]
    }
    dict set padded $driver $cells
  }

  # A pad loads the tap that the next group shares, so every group is sized once more.
  foreach driver $drivers {
    foreach cell [dict get $padded $driver] {
      if {$cell eq $driver} {
        set masters [expr {[is_clock_gate $driver] ? $clock(balance_gates) : $clock(balance_cells)}]
      } else {
        set masters $clock(tap_pads)
      }
      set best [[$cell getMaster] getName]
      set best_error [expr {abs($target - [mean_arrival [dict get $sinks $driver]])}]
      foreach master $masters {
        replace_cell [$cell getName] $master
        estimate_parasitics -placement
        set error [expr {abs($target - [mean_arrival [dict get $sinks $driver]])}]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      replace_cell [$cell getName] $best
      estimate_parasitics -placement
    }
    puts [format "clock group %-40s %4d sinks, %d pads, mean arrival %.3f ns against %.3f" [$driver getName] \
      [llength [dict get $sinks $driver]] [expr {[llength [dict get $padded $driver]] - 1}] \
      [mean_arrival [dict get $sinks $driver]] $target]
  }
}

# IDLE READ PORTS
# The clock gates of idle read ports clock their macro pin only in reset and time no data, so they
# leave the builder's sinks and are put back afterwards through a buffer of their own on the leaf
# of the flip-flop that enables them. Left in, the builder balanced the whole tree to them and took
# the base's latency past its 4.5 ns target. Put straight on a leaf, the pair memory's gate, which
# stands at its macro pin, took 700 um of wire onto a leaf of nine registers, whose clock slew then
# broke sign-off's 150 ps.
proc detach_reset_gates {} {
  set detached {}
  foreach inst [[block] getInsts] {
    if {![string match $::clock(reset_gates) [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    lappend detached $pin [[$pin getNet] getName]
    $pin disconnect
  }
  return $detached
}

proc attach_reset_gates {detached} {
  foreach {pin home} $detached {
    set driver [[[[$pin getInst] findITerm GATE] getNet] getFirstOutput]
    while {[[$driver getInst] findITerm CLK] eq "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set clock_pin [[$driver getInst] findITerm CLK]
    if {$clock_pin eq "NULL"} {
      error "the enable of [[$pin getInst] getName] comes from no flip-flop"
    }
    set leaf [$clock_pin getNet]
    set name "clkbuf_idle_[string map {. _} [[$pin getInst] getName]]_in"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::clock(idle_buffer)] $name]
    [$buffer findITerm A] connect $leaf
    set net [odb::dbNet_create [block] "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation {*}[inst_center [$driver getInst]]
    $buffer setPlacementStatus PLACED
    puts [format "idle port gate %-44s through %s on %s beside its enable flip-flop" [[$pin getInst] getName] \
      $::clock(idle_buffer) [$leaf getName]]
  }
}

# MACRO CLOCK PINS
# Each macro clock pin leaves the tree builder's sinks and is put back afterwards on a leaf of its
# own under the same gate. Two buffers stand in for the two lowest levels of the tree: the first
# beside the parent cell of the nearest leaf, fed from that cell's input, and the second at the
# pin. The pin then sees about the arrival of the leaves, and its long wire loads no register's
# branch. Hung on a leaf itself, or fed from a leaf's parent, the wire to the pin made whole branches
# up to 0.7 ns late.
proc macro_clock_pins {} {
  set pins {}
  foreach net [concat [list [clock_net]] [lmap gate [clock_gates] {[$gate findITerm GCLK] getNet}]] {
    foreach iterm [net_sinks $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm $net
      }
    }
  }
  return $pins
}

proc macro_data_registers {iterm} {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] end]
  set registers [dict create]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![regexp "^(csb|web|addr|din|wmask|dout)$port\(\\\[\\d+\\\])?\$" $name]} continue
    set pin [get_pins [$inst getName]/$name]
    if {[string match dout* $name]} {
      set ends [get_fanout -from $pin -endpoints_only]
    } else {
      set ends [get_fanin -to $pin -startpoints_only]
    }
    foreach end $ends {
      if {[get_property $end is_port]} continue
      set register [sta::sta_to_db_inst [get_cells -of_objects $end]]
      if {[$register findITerm CLK] ne "NULL"} {
        dict set registers [$register getName] [$register findITerm CLK]
      }
    }
  }
  return [dict values $registers]
}

proc detach_macro_clocks {} {
  set detached {}
  foreach {iterm net} [macro_clock_pins] {
    lappend detached $iterm [$net getName] [macro_data_registers $iterm]
    $iterm disconnect
  }
  return $detached
}

proc attach_macro_clocks {detached} {
  global clock
  set buffers {}
  set chains {}
  foreach {iterm home registers} $detached {
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance inf
    foreach leaf [leaf_nets [[block] findNet $home]] {
      lassign [inst_center [[$leaf getFirstOutput] getInst]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    # Tree nets from the nearest leaf up to the gate or the pin, at most two levels.
    set levels [list $best]
    while {[llength $levels] < 3 && [lindex $levels end] ne [[block] findNet $home]} {
      set driver [[[lindex $levels end] getFirstOutput] getInst]
      if {![regexp $::clock(tree_cells) [[$driver getMaster] getName]]} break
      lappend levels [[$driver findITerm A] getNet]
    }

    # One buffer a level, each beside the tree cell of that level, the last at the macro pin.
    set name "clkbuf_macro_[string map {. _ / _} [$iterm getName /]]"
    set feed [lindex $levels end]
    set stages [expr {max(1, [llength $levels] - 1)}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set master [expr {$stage > 1 ? $clock(macro_trunk_buffer) : $clock(macro_buffer)}]
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "${name}_$stage"]
      [$buffer findITerm A] connect $feed
      set feed [odb::dbNet_create [block] "${name}_${stage}_net"]
      $feed setSigType CLOCK
      [$buffer findITerm X] connect $feed
      if {$stage == 1 && $stages > 1} {
        $buffer setLocation $x $y
      } else {
        $buffer setLocation {*}[inst_center [[[lindex $levels [expr {$stage - 1}]] getFirstOutput] getInst]]
      }
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
    }
    $iterm connect $feed
    set neighbour ""
    foreach sink [net_sinks $best] {
      if {[[$sink getMTerm] getName] eq "CLK"} {
        set neighbour $sink
        break
      }
    }
    lappend chains $iterm [lrange $buffers end-[expr {$stages - 1}] end] $neighbour

    set shared 0
    foreach register $registers {
      if {[$register getNet] eq $best} {
        incr shared
      }
    }
    puts [format "macro clock %-36s %d stages from %-36s nearest leaf %-32s %6.1f um away, %d of %d data registers on it" \
      [$iterm getName /] $stages [[lindex $levels end] getName] [$best getName] [expr {$best_distance / 1000.0}] \
      $shared [llength $registers]]
  }
  return $chains
}

# SIZES OF THE MACRO BRANCHES
# Each macro branch gets clock delay cells ahead of it while its pin is early, and then every cell
# of the branch is sized, the pin's own buffer first, so that the pin's arrival comes nearest to
# the middle of the registers' arrivals on the tree stage's estimates.
proc size_macro_chains {chains} {
  global clock
  set arrivals {}
  foreach {kind iterm} [clock_sinks [clock_net]] {
    if {$kind eq "register"} {
      lappend arrivals [arrival $iterm]
    }
  }
  set target [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  foreach {iterm chain neighbour} $chains {
    set pin [get_pins [$iterm getName /]]
    set first [lindex $chain 0]
    for {set count 0} {$count < 3 && $target - [get_property $pin arrival_max_rise] > $clock(tap_tolerance)} {incr count} {
      set input [$first findITerm A]
      set feed [$input getNet]
      set name "clock_pad_[$first getName]_$count"
      set pad [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $clock(tap_pads) 0]] $name]
      [$pad findITerm A] connect $feed
      set net [odb::dbNet_create [block] "${name}_net"]
      $net setSigType CLOCK
      [$pad findITerm X] connect $net
      $input disconnect
      $input connect $net
      $pad setLocation {*}[inst_center $first]
      $pad setPlacementStatus PLACED
      set best [lindex $clock(tap_pads) 0]
      set best_error inf
      foreach master $clock(tap_pads) {
        replace_cell $name $master
        estimate_parasitics -placement
        set error [pad_error [expr {[get_property $pin arrival_max_rise] - $target}]]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      replace_cell $name $best
      estimate_parasitics -placement
      set first $pad
      set chain [linsert $chain 0 $pad]
    }
    foreach buffer [lreverse $chain] {
      set best [[$buffer getMaster] getName]
      set best_error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
      foreach size $clock(macro_sizes) {
        replace_cell [$buffer getName] $size
        estimate_parasitics -placement
        set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        if {$error < $best_error} {
          set best $size
          set best_error $error
        }
      }
      replace_cell [$buffer getName] $best
      estimate_parasitics -placement
    }
    puts [format "macro branch %-36s %s, %.3f ns against %.3f" [$iterm getName /] \
      [lmap buffer $chain {string range [[$buffer getMaster] getName] 16 end}] [get_property $pin arrival_max_rise] $target]
  }
}

# Leaf nets below a net of the tree: nets that drive registers, reached through tree buffers and,
# under the clock pin, through gate copies of the same gate only.
proc leaf_nets {net} {
  set leaves {}
  set has_sinks 0
  foreach iterm [net_sinks $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp $::clock(tree_cells) [$master getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend leaves {*}[leaf_nets [[$inst findITerm X] getNet]]
    } elseif {![is_clock_gate $inst] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
      set has_sinks 1
    }
  }
  if {$has_sinks} {
    lappend leaves $net
  }
  return $leaves
}
