source flow/seg/setup.tcl
load_stage $::env(CHECK_STAGE) $setup(corners_early)

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# UNCONSTRAINED ENDPOINTS
# The timer lists endpoints that no clock constrains, among them those whose only start is
# an input that the constraints bound by a maximum delay alone. Those have a path and pass.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
foreach line [split $text \n] {
  if {![string match "  *" $line]} continue
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {$pin eq "" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend open_ends [string trim $line]
  }
}
if {[llength $open_ends]} {
  fail "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
}

# MACROS
# Every macro is fixed inside the core, on the manufacturing grid, in its row's orientation,
# and overlaps no other macro or halo.
set core [[block] getCoreArea]
set grid_step [dbu 0.005]
set boxes {}
foreach inst [macro_insts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid_step || $y % $grid_step} {
    fail "macro $name is off the manufacturing grid"
  }
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set wanted [expr {[$box yMin] > $middle ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    fail "macro $name stands [$inst getOrient], not $wanted"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
set open_supplies 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

set out [open [report_path checks.rpt] w]
puts $out [expr {[llength $failures] ? [join $failures \n] : "all checks passed"}]
close $out
if {[llength $failures]} {
  exit 1
}
puts "checks passed on $::env(CHECK_STAGE)"
