# CLOCK CHECK SELF-TEST INPUT
# A copy of the routed layout in which the register nearest the clock pin takes clk_pix straight
# from the pin, ahead of the whole tree, as a tree that missed one sink would.
source flow/seg/setup.tcl
read_views
read_def [stage_path final def]
set pin_net [[[block] findBTerm clk_pix] getNet]
set box [[lindex [[[block] findBTerm clk_pix] getBPins] 0] getBBox]
set px [expr {([$box xMin] + [$box xMax]) / 2}]
set py [expr {([$box yMin] + [$box yMax]) / 2}]
set best ""
set best_distance 1e30
foreach inst [[block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || ![string match clknet*_clk_pix [$net getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $px) + abs($y - $py)}]
  if {$distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "no register on the clk_pix tree"
}
set clock_pin [$best findITerm CLK]
$clock_pin disconnect
$clock_pin connect $pin_net
puts "moved the clock pin of [$best getName] onto the clk_pix pin's net"
write_def $::env(CLOCK_CHECK_DEF)
