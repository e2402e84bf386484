# INSERTION DELAYS
# The clock insertion delays of the integration notes: late arrival of each clock at the clock
# pins of its port registers, the flip-flops that a data input port reaches or that reach a data
# output port through logic alone, at one corner (DELAY_CORNER) with the sign-off run's extraction
# of that corner (DELAY_SPEF) and the functional constraints, derates included.
source flow/seg/setup.tcl

set corner $::env(DELAY_CORNER)
read_views
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__${corner}.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def [stage_path final def]
read_spef $::env(DELAY_SPEF)
read_constraints
set_propagated_clock [all_clocks]

# PORT REGISTERS
set registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk_|rst_|scan_|VDD|VSS)} $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -flat]
  } else {
    set reached [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $reached {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      lappend registers [get_full_name $cell]
    }
  }
}

# ARRIVALS
foreach clock_name {clk_pix clk_reg} {
  set arrivals {}
  foreach register [lsort -unique $registers] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin eq "" || [get_full_name [lindex [get_property $clock_pin clocks] 0]] ne $clock_name} {
      continue
    }
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no port register of $clock_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set farthest [lindex $arrivals 0]
  foreach arrival $arrivals {
    if {abs($arrival - $mean) > abs($farthest - $mean)} {
      set farthest $arrival
    }
  }
  puts [format "INSERTION %s %s: %d port registers, mean %.3f ns, farthest %.3f ns, offset %.0f ps" \
    $clock_name $corner [llength $arrivals] $mean $farthest [expr {abs($farthest - $mean) * 1000}]]
}
