source flow/seg/setup.tcl
load_netlist $setup(corners_early)

# CORE SIZE
# The core holds the synthesized cells, the taps and the nine macros at 45% utilization,
# with a 4:1 aspect. Taps take a share t of the row area left beside the macros (one
# 0.46 um tap every 2 x 14 um of row, t = 1.6%), so with cells C and macros M:
#   A = (C + M (1 - t)) / (0.45 - t),  width = sqrt(4 A),  height = width / 4.
# The first synthesis of the full RTL gave C = 0.24 mm2 beside M = 2.47 mm2, so
# A = 6.15 mm2 and the core is about 4,960 x 1,240 um. Height is rounded to whole rows
# and width to sites.
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster $floorplan(tap_master)]
set tap_share [expr {[microns [$tap_master getWidth]] / (2.0 * $floorplan(tap_distance))}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($floorplan(utilization) - $tap_share)}]
set core_width [expr {sqrt($core_area * $floorplan(aspect))}]
set core_height [snap [expr {$core_width / $floorplan(aspect)}] $floorplan(row_height)]
set core_width [snap $core_width $floorplan(site_width)]

# The RTL freeze fixed the die area, so a later netlist keeps that area and the sizing above
# only shows how far its utilization has moved. The die, which is the outline that the
# neighbours see, is the 4:1 strip, with its height rounded down to rows and its width to sites.
lassign $floorplan(core_margin) margin_x margin_y
if {[info exists floorplan(frozen_die_area)]} {
  puts [format "core from the netlist %.2f x %.2f um" $core_width $core_height]
  set die_height [expr {sqrt($floorplan(frozen_die_area) / $floorplan(aspect))}]
  set core_height [snap_down [expr {$die_height - 2 * $margin_y}] $floorplan(row_height)]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set core_width [snap [expr {$die_height * $floorplan(aspect) - 2 * $margin_x}] $floorplan(site_width)]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_layers

# MACROS
# Each column of the strip holds one stage's macros. North-row macros stand R0 and
# south-row macros MX, so port 0 (data on the south edge in R0) faces the central channel.
# A macro that uses port 1 keeps a channel between its far edge and the core edge for
# the port 1 read registers.
set column_width [expr {$core_width / $floorplan(columns)}]
set core_top [expr {$margin_y + $core_height}]
set placed {}
foreach {pattern row column} $floorplan(macros) {
  set matches {}
  foreach inst [macro_insts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend matches [$inst getName]
    }
  }
  if {[llength $matches] != 1} {
    error "macro pattern $pattern matches [llength $matches] instances"
  }
  set inst [[block] findInst [lindex $matches 0]]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set channel [expr {[port1_used $inst] ? $floorplan(port1_channel) : 0.0}]
  set x [expr {$margin_x + [snap [expr {($column + 0.5) * $column_width - $width / 2}] $floorplan(site_width)]}]
  if {$row eq "north"} {
    set y [expr {$core_top - $channel - $height}]
    set orient R0
  } else {
    set y [expr {$margin_y + $channel}]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed [$inst getName]
  puts [format "macro %-32s %-5s column %d port1 %s at %.2f %.2f %s" [$inst getName] $row $column \
    [expr {$channel > 0 ? "yes" : "no"}] $x $y $orient]
}
if {[llength $placed] != [llength [macro_insts]]} {
  error "placed [llength $placed] of [llength [macro_insts]] macros"
}

# HALOS, ROWS AND TAPS
# Rows stop a halo short of every macro. Hard blockages over the same halos keep the
# global placer out of them as well.
set halo $floorplan(macro_halo)
foreach inst [macro_insts] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_master) \
  -halo_width_x $halo -halo_width_y $halo

# PINS AND POWER GRID
source flow/seg/pins.tcl
source flow/seg/pdn.tcl

# UTILIZATION AT START
set start_utilization [core_utilization]

# SCAN FLOPS
source flow/seg/scan.tcl
replace_scan_flops

# FLOORPLAN REPORT
set out [open [report_path floorplan.rpt] w]
puts $out [format "die %.2f x %.2f um" $die_width $die_height]
puts $out [format "core %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts $out [format "synthesized cells %.0f um2, macros %.0f um2, tap share %.4f" $cell_area $macro_area $tap_share]
puts $out [format "utilization at start %.2f%%, after scan flops %.2f%%" $start_utilization [core_utilization]]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  puts $out [format "macro %s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $out

save_stage 2_floorplan
