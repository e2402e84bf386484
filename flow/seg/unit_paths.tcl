# WORST PATHS BY UNIT
# Reads one stage (UNIT_STAGE, default 3_place) at the slow corner and reports, for each unit of
# the top, its worst setup slack, the endpoints whose slack is under the margin (UNIT_MARGIN in
# ns, default 5% of the pixel period), and its worst path. Endpoints are registers, macro pins and
# output ports; a path's unit is that of its endpoint. The recovery checks of the reset tree and
# the paths from and to the macros come as units of their own.
source flow/seg/setup.tcl
set stage [expr {[info exists ::env(UNIT_STAGE)] ? $::env(UNIT_STAGE) : "3_place"}]
load_stage $stage slow
# Wires are estimated from the placement before routing and from the global route's guides
# after it, as the stages themselves time them.
if {[string match 4_* $stage] || [string match 5_* $stage] || $stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}
if {[string match 5_* $stage] || $stage eq "final"} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set period [get_property [get_clocks clk_pix] period]
set margin [expr {[info exists ::env(UNIT_MARGIN)] ? $::env(UNIT_MARGIN) : 0.05 * $period}]

# Every timed endpoint with its worst slack, by the timer's end report.
set ends [report_path $stage.endpoints.rpt]
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $ends

proc unit_of {pin} {
  set name [string map {\\ ""} $pin]
  if {[regexp {^(u_[a-z_]+)\.(u_[a-z_0-9]+)\.u_macro/} $name -> top macro]} {
    return "macro:$top.$macro"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> top]} {
    return $top
  }
  return "port"
}

set worst [dict create]
set count [dict create]
set under [dict create]
set worst_pin [dict create]
set kinds [dict create]
set group ""
set in [open $ends]
while {[gets $in line] >= 0} {
  if {[regexp {^max_delay/setup group (\S+)} $line -> group]} continue
  if {![regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin cell req act slack]} {
    if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin req act slack]} {
      set cell output
    } else {
      continue
    }
  }
  set unit [unit_of $pin]
  if {$group eq "asynchronous" || [regexp {/(RESET_B|SET_B)$} $pin]} {
    set unit "recovery"
  }
  dict incr count $unit
  if {$slack < $margin} {
    dict incr under $unit
  }
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
    dict set worst_pin $unit $pin
  }
}
close $in
if {[dict size $count] == 0} {
  error "no endpoint read from $ends"
}

# Paths from the input ports, by interface.
foreach {unit pattern} {in:s_pix s_pix_t* in:m_rec_tready m_rec_tready in:m_tag_tready m_tag_tready in:reg reg_*} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  if {[llength $inputs] == 0} {
    error "no input port matches $pattern"
  }
  set found [find_timing_paths -from $inputs -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $found] == 0} {
    error "no timed path from $pattern"
  }
  set path [lindex $found 0]
  dict set count $unit [llength $inputs]
  dict set worst $unit [get_property $path slack]
  dict set worst_pin $unit [get_full_name [get_property $path endpoint]]
}

set out [open [report_path $stage.units.rpt] w]
puts $out [format "stage %s, slow corner, clk_pix period %.2f ns, margin %.3f ns" $stage $period $margin]
puts $out [format "%-28s %9s %9s %9s  %s" unit endpoints under worst_ns "worst endpoint"]
foreach unit [lsort [dict keys $count]] {
  set n_under [expr {[dict exists $under $unit] ? [dict get $under $unit] : 0}]
  puts $out [format "%-28s %9d %9d %9.3f  %s" $unit [dict get $count $unit] $n_under [dict get $worst $unit] \
    [dict get $worst_pin $unit]]
}
close $out

# The worst path of each unit, in full.
set paths [report_path $stage.units.paths.rpt]
file delete $paths
foreach unit [lsort [dict keys $count]] {
  set pin [dict get $worst_pin $unit]
  if {[string match in:* $unit]} {
    continue
  }
  set to [get_pins -quiet $pin]
  if {[llength $to] == 0} {
    set to [get_ports -quiet $pin]
  }
  if {[llength $to] == 0} {
    error "endpoint $pin of $unit not found"
  }
  report_checks -path_delay max -to $to -fields {slew cap fanout} -digits 3 >> $paths
}
puts "unit paths of $stage: [dict size $count] units, [report_path $stage.units.rpt]"
