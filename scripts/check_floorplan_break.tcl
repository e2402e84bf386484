source flow/seg/setup.tcl
read_db [stage_path 3_place]

# One pin moves to the north edge and the first macro turns half round.
set die [[block] getDieArea]
set pin [lindex [[[block] findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {[$die xMax] / 3}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [[block] findBTerm scan_en]]
odb::dbBox_create $pin [[[block] getTech] findLayer met2] $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED

set macro [lindex [macro_insts] 0]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus FIRM

write_db $::env(BAD_DB)
