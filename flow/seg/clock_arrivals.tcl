# CLOCK ARRIVALS
# The project's own measure of the clk_pix tree, sourced by the tree stage and by the clock
# check on the routed layout.
# Late arrivals of clk_pix at the slow corner, derates included, at every sink: registers,
# macro clock pins and clock gate inputs. Antenna diodes and cells with an open output that the
# router's antenna repair leaves on clock nets are counted apart and not timed, and so are the idle
# read ports' clock pins, which see edges only in reset and time no data. A macro pin is set against the registers that
# drive its inputs or capture its outputs, since a half-cycle read has only their skew.
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found macro $iterm
    } elseif {[string match $::clock(reset_gates) [$inst getName]]} {
      lappend found reset_gate $iterm
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend found reset_macro $sink
        }
      }
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]} {
      lappend found gate $iterm
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp $::clock(tree_cells) [$master getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found register $iterm
    } else {
      lappend found other $iterm
    }
  }
  return $found
}

# Sinks by clock group: the free tree from the pin, or the clock gate or gate copy above them.
proc group_sinks {net group} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found $group $iterm
    } elseif {[string match $::clock(reset_gates) [$inst getName]]} {
      continue
    } elseif {[string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]} {
      lappend found {*}[group_sinks [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif {[regexp $::clock(tree_cells) [$master getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[group_sinks [[$inst findITerm X] getNet] $group]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $group $iterm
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
      set register [sta::sta_to_db_inst [get_cells -of_objects $end]]
      set clock_pin [$register findITerm CLK]
      if {$clock_pin ne "NULL"} {dict set clock_pins [$clock_pin getName /] [arrival $clock_pin]}
    }
  }
  return [dict values $clock_pins]
}

proc report_clock_arrivals {stage} {
  global clock
  set leaves {}
  set registers {}
  set gate_inputs {}
  set counts [dict create register 0 macro 0 gate 0 other 0 reset_gate 0 reset_macro 0]
  foreach {kind iterm} [clock_sinks [[[block] findBTerm clk_pix] getNet]] {
    dict incr counts $kind
    if {$kind in {other reset_gate reset_macro}} {
      continue
    } elseif {$kind eq "gate"} {
      lappend gate_inputs [arrival $iterm]
    } else {
      lappend leaves [arrival $iterm]
      if {$kind eq "register"} {
        lappend registers [lindex $leaves end]
      }
    }
  }
  lassign [spread $leaves] low mean high
  set skew [expr {$high - $low}]
  set latency_verdict [expr {$high <= $clock(latency_target) ? "met" : "VIOLATED"}]
  set skew_verdict [expr {$skew <= $clock(skew_target) ? "met" : "VIOLATED"}]
  set out [open [report_path $stage.clock.rpt] w]
  puts $out "clk_pix late arrivals at ss with derates: [dict get $counts register] registers,\
    [dict get $counts macro] macro clock pins, [dict get $counts gate] clock gates,\
    [dict get $counts other] other loads (antenna diodes and open-output cells, not timed),\
    [dict get $counts reset_macro] loads behind [dict get $counts reset_gate] gates open only in reset"
  puts $out [format "registers and macro pins: min %.3f mean %.3f max %.3f ns" $low $mean $high]
  puts $out [format "registers alone: min %.3f mean %.3f max %.3f ns" {*}[spread $registers]]
  if {$gate_inputs ne {}} {
    puts $out [format "clock gate inputs: min %.3f mean %.3f max %.3f ns" {*}[spread $gate_inputs]]
  }
  puts $out [format "latency %.3f ns, target %.3f: %s" $high $clock(latency_target) $latency_verdict]
  puts $out [format "skew %.0f ps, target %.0f: %s" [expr {1000 * $skew}] [expr {1000 * $clock(skew_target)}] \
    $skew_verdict]
  set groups [dict create]
  foreach {group iterm} [group_sinks [[[block] findBTerm clk_pix] getNet] free] {
    dict lappend groups $group [arrival $iterm]
  }
  puts $out ""
  puts $out [format "%-36s %6s %8s %8s %6s" "clock group" sinks min max span]
  set widest 0.0
  dict for {group values} $groups {
    lassign [spread $values] group_low - group_high
    set widest [expr {max($widest, $group_high - $group_low)}]
    puts $out [format "%-36s %6d %8.3f %8.3f %6.0f" $group [llength $values] $group_low $group_high \
      [expr {1000 * ($group_high - $group_low)}]]
  }
  puts $out [format "widest group %.0f ps, target %.0f" [expr {1000 * $widest}] [expr {1000 * $clock(skew_target)}]]
  puts $out ""
  puts $out [format "%-32s %-5s %8s %9s %9s %8s" macro pin arrival registers reg_mean offset]
  foreach inst [macro_insts] {
    foreach port {0 1} {
      set clock_pin [$inst findITerm clk$port]
      set driver [expr {[$clock_pin getNet] eq "NULL" ? "NULL" : [[$clock_pin getNet] getFirstOutput]}]
      if {$driver ne "NULL" && [string match $::clock(reset_gates) [[$driver getInst] getName]]} {
        puts $out [format "%-32s %-5s %8.3f %9s" [$inst getName] clk$port [arrival $clock_pin] "reset only"]
        continue
      }
      set registers [macro_registers $inst $port]
      if {$registers eq {}} {
        puts $out [format "%-32s %-5s %8.3f %9d" [$inst getName] clk$port [arrival $clock_pin] 0]
        continue
      }
      set register_mean [lindex [spread $registers] 1]
      puts $out [format "%-32s %-5s %8.3f %9d %9.3f %+8.3f" [$inst getName] clk$port [arrival $clock_pin] \
        [llength $registers] $register_mean [expr {[arrival $clock_pin] - $register_mean}]]
    }
  }
  close $out
  puts [format "clock $stage: clk_pix %.3f to %.3f ns, skew %.0f ps, latency %s, skew %s, widest group %.0f ps" \
    $low $high [expr {1000 * $skew}] $latency_verdict $skew_verdict [expr {1000 * $widest}]]
  return [dict create low $low high $high skew $skew latency_verdict $latency_verdict skew_verdict $skew_verdict \
    registers [dict get $counts register] macros [dict get $counts macro]]
}

