source flow/seg/setup.tcl
set ::clock_tree_built 1

set corner $::env(MACRO_CORNER)
set stage [expr {[info exists ::env(MACRO_STAGE)] ? $::env(MACRO_STAGE) : "final"}]
set mode [regsub {^seg[0-9]*_} [file rootname [file tail $::env(SDC)]] ""]
set tag $mode.$corner

# LAYOUT AT ONE CORNER
load_stage $stage [list $corner]

# SIGN-OFF EXTRACTION
# The slow corner takes the kit's max rules and the fast corner its min rules, with the via
# resistances that sign-off uses.
set rules [dict get [dict create slow $route(signoff_rules) \
  fast [string map {.max.calibre .min.calibre} $route(signoff_rules)]] $corner]
if {![file exists $rules]} {
  error "no extraction rules at $rules"
}
foreach {layer ohms} $route(via_ohms) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [report_path macro_paths.$corner.spef]
write_spef $spef
read_spef $spef

# MACRO PINS
set clock_pins {}
set input_pins {}
set launch_pins [dict create]
set capture_pins [dict create]
foreach inst [macro_insts] {
  set name [$inst getName]
  dict set launch_pins $name {}
  dict set capture_pins $name {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[regexp {/clk[01]$} [get_full_name $pin]]} {
      lappend clock_pins $pin
      dict lappend launch_pins $name $pin
    } else {
      lappend input_pins $pin
      dict lappend capture_pins $name $pin
    }
  }
}
if {![llength $clock_pins] || ![llength $input_pins]} {
  error "no macro pins found"
}

# PATH TABLES
proc path_table {out title delay count args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  puts $out "\n$title"
  if {![llength $ends]} {
    puts $out "  no path"
    return ""
  }
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set clocks "[get_name [get_property $end startpoint_clock]] -> [get_name [get_property $end endpoint_clock]]"
    puts $out [format "  %8.3f  %-44s %-52s %s" $slack $from $to $clocks]
  }
  return [get_property [lindex $ends 0] slack]
}

set out [open [report_path macro_paths.$tag.rpt] w]
puts $out "stage $stage, mode $mode, corner $corner, rules [file tail $rules]"
set sdc [open $::env(SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_\w+ .*(sky130_sram_|u_macro/)} $line]} {
    puts $out "  $line"
  }
}
close $sdc
set worst [dict create]
foreach {delay label} {max setup min hold} {
  dict set worst $label launch \
    [path_table $out "$label, launched at a macro clock pin" $delay 5 -from $clock_pins]
  dict set worst $label capture \
    [path_table $out "$label, captured at a macro input pin" $delay 5 -to $input_pins]
}

# WORST PATH OF EACH MACRO
puts $out "\nworst slack of each macro (setup launch, setup capture, hold launch, hold capture)"
foreach name [dict keys $launch_pins] {
  set row {}
  foreach delay {max min} {
    foreach {direction pin_lists} [list -from $launch_pins -to $capture_pins] {
      set ends [find_timing_paths -path_delay $delay $direction [dict get $pin_lists $name] -sort_by_slack]
      if {[llength $ends]} {
        lappend row [format %.3f [get_property [lindex $ends 0] slack]]
      } else {
        lappend row --
      }
    }
  }
  puts $out [format "  %-34s %9s %9s %9s %9s" $name {*}$row]
}
close $out

# DETAILED PATHS
set detail [report_path macro_paths.$tag.paths.rpt]
file delete $detail
foreach {delay direction points} [list max -from $clock_pins max -to $input_pins min -from $clock_pins min -to $input_pins] {
  report_checks -path_delay $delay $direction $points -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 >> $detail
}

foreach label {setup hold} {
  set figures {}
  foreach side {launch capture} {
    set slack [dict get $worst $label $side]
    if {$slack ne ""} {
      set slack [format %.3f $slack]
    }
    lappend figures $side $slack
  }
  puts "macro paths $tag $label: $figures"
}
