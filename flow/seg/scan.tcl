# Scan flops replace the plain ones after the floorplan, and the chains are stitched by
# place after the first global placement.

# FLOP REPLACEMENT
# The scan flops have two more pins than their twins, so each flop is made anew under its
# own name with its nets, and SCE goes to scan_en.
proc replace_scan_flops {} {
  global scan
  set scan_enable [[[block] findBTerm scan_en] getNet]
  set replaced 0
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__[a-z]+)_([0-9]+)$} $master -> base size]} continue
    if {![dict exists $scan(flops) $base]} continue
    set twin [[ord::get_db] findMaster "[dict get $scan(flops) $base]_$size"]
    if {$twin eq "NULL"} {
      set twin [[ord::get_db] findMaster "[dict get $scan(flops) $base]_1"]
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr replaced
  }
  global_connect
  puts "scan flops: $replaced replaced"
}

# CHAIN ORDER
# Each domain's flops are shared out to its chains in bands across the strip, equal in
# count. A chain starts and ends at the band's edge nearer the south-centre scan pins: it
# runs outwards through the southern half of its band and back through the northern half,
# in columns that alternate up and down.
proc band_order {flops centre middle column} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set distance [expr {abs($x - $centre)}]
    set slot [expr {int($distance / $column)}]
    if {$y < $middle} {
      set half 0
      set along $slot
    } else {
      set half 1
      set along [expr {-$slot}]
    }
    set rise [expr {($slot + $half) % 2 ? -$y : $y}]
    lappend keyed [list $half $along $rise $flop]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# A first synchronizer stage takes its data from the other domain or a constant.
proc first_sync_stage {flop own} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match *conb* [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {[[$source getMaster] findMTerm SCD] ne "NULL" && ![dict exists $own [$source getName]]}]
}

proc output_net {flop} {
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$flop getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The port moves to the chain's last flop, and the cells
# that only drove the tie go.
proc drive_port {name net} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_drivers $old
  }
  $bterm connect $net
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc stitch_scan_chains {} {
  global scan
  set core [[block] getCoreArea]
  set centre [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

  # FLOPS BY DOMAIN
  set total 0
  foreach clock $scan(domains) {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend flops $inst
      }
    }
    dict set domain_flops $clock $flops
    incr total [llength $flops]
  }

  # CHAINS BY DOMAIN, IN PROPORTION TO THEIR FLOPS
  set left $scan(chains)
  set counts {}
  foreach clock [lrange $scan(domains) 1 end] {
    set share [expr {max(1, round(double($scan(chains)) * [llength [dict get $domain_flops $clock]] / $total))}]
    dict set counts $clock $share
    incr left -$share
  }
  set counts [dict merge [dict create [lindex $scan(domains) 0] $left] $counts]

  set scan_report [open [report_path scan_chains.rpt] w]
  set chain 0
  foreach clock $scan(domains) {
    set flops [dict get $domain_flops $clock]
    set own [dict create]
    foreach flop $flops {
      dict set own [$flop getName] 1
    }
    set bands [dict get $counts $clock]
    set by_x [lsort -real -index 0 [lmap flop $flops {list [microns [lindex [$flop getLocation] 0]] $flop}]]
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$band * [llength $by_x] / $bands}]
      set last [expr {($band + 1) * [llength $by_x] / $bands - 1}]
      set members [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
      set order [band_order $members $centre $middle 40.0]

      # No chain ends on a first synchronizer stage.
      set end [expr {[llength $order] - 1}]
      while {$end > 0 && [first_sync_stage [lindex $order $end] $own]} {
        incr end -1
      }
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

      set previous [port_net "scan_in\[$chain\]"]
      foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
      }
      drive_port "scan_out\[$chain\]" $previous
      puts $scan_report "chain $chain clock $clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
      incr chain
    }
  }
  close $scan_report
  puts "scan: [dict keys $counts] chains [dict values $counts], $total flops"
}
