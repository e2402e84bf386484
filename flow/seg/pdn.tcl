# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP WIDTH FROM THE DROP BUDGET
# The met5 straps run the length of the strip and are fed only at the west and east
# die edges. With the load spread evenly along them, the drop in the middle is
#   V = I R / 8 = I rho L / (8 W),
# for a total current I per rail, sheet resistance rho, die width L and total strap
# width W per rail. Met5 gets half of the 3% budget (27 mV at 1.8 V). With 69 mW in
# the macros and about 20 mW of logic, I = 49 mA, and on a 4,990 um die W comes to
# about 32.5 um of met5 per rail, which eight straps share at a 150 um pitch.
set macro_mw 0.0
foreach inst [macro_insts] {
  set macro_mw [expr {$macro_mw + [dict get $grid(macro_mw) [[$inst getMaster] getName]]}]
}
set rail_amps [expr {($macro_mw + $grid(logic_mw)) / 1000.0 / $grid(supply_volts)}]
set strap_volts [expr {$grid(drop_limit) * $grid(strap_share) * $grid(supply_volts)}]
set total_width [expr {$rail_amps * $grid(met5_ohm_square) * $die_width / (8.0 * $strap_volts)}]
set strap_count [expr {int(floor($die_height / $grid(strap_pitch)))}]
set strap_width [expr {max($grid(strap_min_width), ceil(100.0 * $total_width / $strap_count) / 100.0)}]
set strap_offset [expr {($die_height - ($strap_count - 0.5) * $grid(strap_pitch)) / 2.0}]
puts [format "grid: %.1f mA a rail, %.1f um of met5 a rail, %d straps of %.2f um a rail" \
  [expr {$rail_amps * 1000}] $total_width $strap_count $strap_width]

# CORE GRID
# Met5 is the top of the block and its straps are the supply pins. Met4 stripes carry
# the current down to the met1 rails over short distances only.
define_pdn_grid -name core -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $grid(stripe_width) -pitch $grid(stripe_pitch) \
  -offset [expr {$grid(stripe_pitch) / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $grid(strap_pitch) \
  -offset [expr {$strap_offset - $margin_y}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACROS
# The macros' supply rings are on met3 and met4; the straps cross them on met5.
define_pdn_grid -macro -default -name macros -starts_with POWER -halo $floorplan(macro_halo)
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

set grid_report [open [report_path grid.rpt] w]
puts $grid_report [format "current a rail %.1f mA, met5 drop budget %.1f mV" [expr {$rail_amps * 1000}] [expr {$strap_volts * 1000}]]
puts $grid_report [format "met5 straps %d a rail, %.2f um wide, pitch %.1f um, %.1f um of met5 a rail" \
  $strap_count $strap_width $grid(strap_pitch) [expr {$strap_count * $strap_width}]]
puts $grid_report [format "met4 stripes %.2f um wide, pitch %.1f um" $grid(stripe_width) $grid(stripe_pitch)]
close $grid_report

# FEED POINTS
# The straps are fed at both die edges alone. Their ends are listed for the drop analysis.
set die [[block] getDieArea]
set sources [open [report_path power_sources.toml] w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
      set y [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      lappend points "\[\"met5\", [format %.3f [microns [expr {[$box xMin] + [dbu 1.0]}]]], $y\]"
      lappend points "\[\"met5\", [format %.3f [microns [expr {[$box xMax] - [dbu 1.0]}]]], $y\]"
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources
