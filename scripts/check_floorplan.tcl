source flow/seg/setup.tcl
source flow/seg/scan.tcl
read_libraries $setup(corners_early)
read_db $::env(CHECK_DB)
read_constraints

set failures {}
proc check {condition text} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $text
    puts "FAIL $text"
  }
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# UTILIZATION AND OUTLINE
set report [open [report_path floorplan.rpt]]
regexp {utilization at start ([0-9.]+)%} [read $report] -> start
close $report
check {$floorplan(utilization) == 0.45} "utilization setting is $floorplan(utilization), not 0.45"
check {abs($start - 45.0) <= 0.5} "utilization at start is $start%, not 45%"
set die_aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($die_aspect - 4.0) <= 0.01} "die aspect is [format %.3f $die_aspect], not 4"

# MACROS
# North-row macros stand R0 and south-row ones MX. Each keeps its halo clear of rows and
# cells, is flush with its core edge or leaves a port-1 channel, and leaves at least 40 um
# to its neighbours in the row.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set halo [dbu $floorplan(macro_halo)]
set row_boxes {}
foreach row [[block] getRows] {
  lappend row_boxes [$row getBBox]
}
set macros {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set name [$inst getName]
  set north [expr {[$box yMin] > $middle}]
  check {[$inst getOrient] eq ($north ? "R0" : "MX")} "macro $name stands [$inst getOrient]"
  set far [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  set channel [expr {[port1_used $inst] ? $floorplan(port1_channel) : 0.0}]
  check {abs([microns $far] - $channel) < 0.01} "macro $name is [microns $far] um from its core edge, not $channel"
  check {$far == 0 || [microns $far] - $floorplan(macro_halo) >= 14.0} "macro $name leaves a sliver of rows at its core edge"
  foreach row_box $row_boxes {
    set overlap [expr {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
      [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]}]
    if {$overlap} {
      check 0 "a row enters the halo of $name"
      break
    }
  }
  lappend macros [list [$box xMin] [$box xMax] $north $name]
}
foreach row {0 1} {
  set sorted [lsort -integer -index 0 [lsearch -all -inline -index 2 $macros $row]]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [microns [expr {[lindex $sorted $i 0] - [lindex $sorted $i-1 1]}]]
    check {$gap >= 40.0} "only $gap um between [lindex $sorted $i-1 3] and [lindex $sorted $i 3]"
  }
}
set halo_boxes {}
foreach macro [macro_insts] {
  set box [$macro getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
set in_halo {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach halo_box $halo_boxes {
    lassign $halo_box hx0 hy0 hx1 hy1 macro
    if {$x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
      lappend in_halo "[$inst getName] ($macro)"
    }
  }
}
check {[llength $in_halo] == 0} "[llength $in_halo] cells lie in macro halos, such as [lrange $in_halo 0 2]"

# PINS AND LAYERS
# The signal pins stay on met1 to met4 and on their interfaces' edges, with none on the
# north edge and the pixel clock at the south centre.
set allowed {met1 met2 met3 met4}
foreach layers [list $route(signal_layers) $route(clock_layers)] {
  lassign [split $layers -] low high
  check {$low in $allowed && $high in $allowed} "routing layers $layers reach beyond met1 to met4"
}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        check {[[$box getTechLayer] getName] eq "met5"} "supply pin $name is on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  check {[llength $bpins] == 1} "port $name has [llength $bpins] pins"
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  check {[[$box getTechLayer] getName] in $allowed} "pin $name is on [[$box getTechLayer] getName]"
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  switch -glob $name {
    s_pix_* { set wanted west }
    m_rec_* - m_tag_* { set wanted east }
    default { set wanted south }
  }
  check {$edge eq $wanted} "pin $name is on the $edge edge, not $wanted"
}
set clock_box [lindex [[lindex [[[block] findBTerm clk_pix] getBPins] 0] getBoxes] 0]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
check {abs($clock_x - [microns [$die dx]] / 2) <= 5.0} "clk_pix is at x $clock_x, not at the south centre"

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through the flops' scan inputs, holds flops of
# one clock only, and does not end on a first synchronizer stage. The chains share out the
# domains in proportion to their flops.
set domain [dict create]
foreach clock_name $scan(domains) {
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock_name
  }
}

# Buffers and delay cells that repair puts on the chain are passed through.
proc next_on_chain {net} {
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
  }
  return ""
}

set chain_count [dict create]
set stitched 0
set on_chain [dict create]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set next [next_on_chain [[[block] findBTerm "scan_in\[$chain\]"] getNet]]
  set clocks {}
  set last ""
  set length 0
  while {$next ne "" && [string match *dbInst* $next] && $length <= [dict size $domain]} {
    set last $next
    set name [$last getName]
    dict set on_chain $name 1
    lappend clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    incr length
    set next [next_on_chain [[$last findITerm Q] getNet]]
  }
  set reaches_out [expr {$next ne "" && [string match *dbBTerm* $next] && [$next getName] eq "scan_out\[$chain\]"}]
  check {$length > 0 && $reaches_out} "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  set kinds [lsort -unique $clocks]
  check {[llength $kinds] == 1} "chain $chain mixes clocks $kinds"
  if {$last ne ""} {
    set own [dict create]
    dict for {flop flop_clock} $domain {
      if {$flop_clock eq [lindex $kinds 0]} {
        dict set own $flop 1
      }
    }
    check {![first_sync_stage $last $own]} "chain $chain ends on a first synchronizer stage [$last getName]"
  }
  dict incr chain_count [lindex $kinds 0]
  incr stitched $length
}

# Every flip-flop and latch in the netlist counts, whatever its clock, so a flop that timing
# cannot see on either clock is still found.
set storage_masters [dict create]
set storage 0
set missed {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {![dict exists $storage_masters $master]} {
    set roles {}
    foreach lib_cell [get_lib_cells -quiet */$master] {
      foreach arc_set [$lib_cell timing_arc_sets] {
        lappend roles [$arc_set role]
      }
    }
    dict set storage_masters $master [expr {"Reg Clk to Q" in $roles || "Latch En to Q" in $roles}]
  }
  if {![dict get $storage_masters $master]} continue
  incr storage
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missed [$inst getName]
  }
}
check {$storage > 0 && [llength $missed] == 0} \
  "[llength $missed] of $storage flip-flops and latches are on no scan chain: [lrange $missed 0 9]"
check {$stitched == [dict size $on_chain]} "a chain passes [expr {$stitched - [dict size $on_chain]}] flops twice"
foreach clock_name $scan(domains) {
  set flops [llength [lsearch -all [dict values $domain] $clock_name]]
  set share [expr {double($scan(chains)) * $flops / [dict size $domain]}]
  set count [expr {[dict exists $chain_count $clock_name] ? [dict get $chain_count $clock_name] : 0}]
  check {$count >= 1 && abs($count - $share) < 1.0} "$clock_name has $count chains for a share of [format %.2f $share]"
}

# RESULT
set out [open [report_path check_floorplan.rpt] w]
puts $out [expr {[llength $failures] ? [join $failures \n] : "floorplan and scan targets met"}]
close $out
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: floorplan and scan targets met"
