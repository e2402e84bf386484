# Pins go on fixed positions in a written order, which the pin order report lists.
set pin_order [open [report_path pin_order.txt] w]
puts $pin_order "pin edge layer x y"

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Places the ports one pitch apart along an edge, from a start position in the given direction.
proc place_edge_pins {names edge layer start pitch direction} {
  global pin_order die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    puts $pin_order "$name $edge $layer [format %.2f [lindex $location 0]] [format %.2f [lindex $location 1]]"
    set position [expr {$position + $direction * $pitch}]
  }
}

set channel_middle [expr {$margin_y + $core_height / 2}]
set south_middle [snap [expr {$die_width / 2}] $pins(south_pitch)]

# PIXEL INPUT, WEST
set names [ports_in_order {s_pix_tvalid s_pix_tready s_pix_tuser* s_pix_tlast s_pix_tdata*}]
set start [expr {$channel_middle + ([llength $names] - 1) * $pins(side_pitch) / 2}]
place_edge_pins $names west $pins(side_layer) $start $pins(side_pitch) -1

# OUTPUT STREAMS, EAST
set names [ports_in_order {m_rec_tvalid m_rec_tready m_rec_tlast m_rec_tdata* m_tag_tvalid m_tag_tready m_tag_tlast m_tag_tdata*}]
set start [expr {$channel_middle + ([llength $names] - 1) * $pins(side_pitch) / 2}]
place_edge_pins $names east $pins(side_layer) $start $pins(side_pitch) -1

# CLOCKS, RESETS, REGISTER PORT AND SCAN, SOUTH
# The pixel clock sits at the centre of the south edge. The register side lies west of it
# and the scan ports east, both in the gap between the south-row macros.
place_edge_pins {clk_pix} south $pins(south_layer) $south_middle $pins(south_pitch) 1
set names [ports_in_order {clk_reg rst_reg_n reg_req reg_write reg_ack reg_irq reg_addr* reg_wdata* reg_rdata*}]
place_edge_pins $names south $pins(south_layer) [expr {$south_middle - $pins(clock_gap)}] $pins(south_pitch) -1
set names [ports_in_order {rst_pix_n scan_mode scan_en scan_in* scan_out*}]
place_edge_pins $names south $pins(south_layer) [expr {$south_middle + $pins(clock_gap)}] $pins(south_pitch) 1

close $pin_order

set unplaced [lmap bterm [[block] getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
