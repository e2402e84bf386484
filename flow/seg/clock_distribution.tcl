# CLK_PIX DISTRIBUTION
# Procedures of the tree stage: the clock pin, the clock gates and the idle read ports are found by
# query, so that both grades share them.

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
# The core is cut into clock(regions) equal columns along the strip. Only the gates that
# clock(region_gates) names are copied by column; every other gate's sinks form one region.
proc region_of {x count} {
  set core [[block] getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin]) / $count}]
  set region [expr {int(($x - [$core xMin]) / $width)}]
  return [expr {max(0, min($count - 1, $region))}]
}

proc regions_of_gate {gate} {
  global clock
  foreach pattern $clock(region_gates) {
    if {[string match $pattern [$gate getName]]} {
      return $clock(regions)
    }
  }
  return 1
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
    set count [regions_of_gate $gate]
    set sinks [dict create]
    foreach iterm [net_sinks [[$gate findITerm GCLK] getNet]] {
      dict lappend sinks [region_of [lindex [iterm_center $iterm] 0] $count] $iterm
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

