source flow/seg/setup.tcl
load_stage 2_floorplan $setup(corners_early)
source flow/seg/scan.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place(density)
save_stage 3_1_global

# SPARE CELLS
# Spare gates and scan flops wait beside the classifier for a later change. Their inputs
# are tied and resets inactive. The flops are made before stitching and the tree, so they
# take clk_pix leaves and join the chains as a new flop of a later change would. Only the
# gates are kept from sizing and removal, because the tree builder stops on a kept flop.
set members [lsearch -all -inline -glob [lmap inst [[block] getInsts] {$inst getName}] "$place(spare_region)*"]
set sum_x 0.0
set sum_y 0.0
foreach name $members {
  lassign [[[block] findInst $name] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set spare_x [expr {round($sum_x / [llength $members])}]
set spare_y [expr {round($sum_y / [llength $members])}]
set tie [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] spare_tie]
$tie setLocation $spare_x $spare_y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create [block] spare_low]
set high [odb::dbNet_create [block] spare_high]
set spare_clock [[[block] findBTerm clk_pix] getNet]
set scan_enable [[[block] findBTerm scan_en] getNet]
[$tie findITerm LO] connect $low
[$tie findITerm HI] connect $high
set index 0
set spare_gates {}
foreach {master count} $place(spares) {
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "spare_$index"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $spare_clock}
        SCE {$iterm connect $scan_enable}
        SCD {}
        RESET_B - SET_B {$iterm connect $high}
        default {$iterm connect $low}
      }
    }
    $inst setLocation [expr {$spare_x + [dbu [expr {($index % 10) * 8.0}]]}] [expr {$spare_y + [dbu [expr {($index / 10) * 2.72}]]}]
    $inst setPlacementStatus PLACED
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      lappend spare_gates "spare_$index"
    }
    incr index
  }
}
global_connect
set_dont_touch [get_cells [concat $spare_gates spare_tie]]
puts "spares: $index cells beside [llength $members] cells of $place(spare_region)"

# SCAN CHAINS
stitch_scan_chains
save_stage 3_2_scan

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
report_stage_timing 3_3_repair

# Port nets keep the single buffer that buffer_ports gave them, since sign-off wants a buffer between
# every port and the logic. Without this, the tree stage's timing repair once took the pixel reset
# synchronizer's flip-flop onto the rst_pix_n net itself.
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  lappend port_nets [get_full_name $port]
}
set_dont_touch [get_nets $port_nets]

# DETAILED PLACEMENT
# A tie cell beside some cells breaks a poly spacing rule, so it gets a site either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_place
report_design_area
save_stage 3_place
write_verilog -remove_cells [list $floorplan(tap_master)] [stage_path 3_place v]
