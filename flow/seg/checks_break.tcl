source flow/seg/setup.tcl
load_stage 3_place $setup(corners_early)

# A constraint that names no port, a flop without its clock, a macro pushed off the grid
# and out of the core, and a cell without its supply.
set_false_path -to [get_ports no_such_port]

set flop [lindex [insts_of_master sky130_fd_sc_hd__sdfrtp_*] 0]
[$flop findITerm CLK] disconnect

set macro [lindex [macro_insts] 0]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x - [dbu 200.001]}] $y
$macro setPlacementStatus FIRM

set cell [lindex [insts_of_master sky130_fd_sc_hd__nand2_*] 0]
[$cell findITerm VPWR] disconnect

write_db $::env(BAD_DB)
