source flow/seg/setup.tcl
set ::clock_tree_built 1
load_stage 5_route $setup(corners_late)

# SIGN-OFF DATABASE
write_db [stage_path final]
write_def [stage_path final def]
write_verilog [stage_path final v]

# HAND-OFF VIEWS
# The folder holds only this build's views, so no file of an earlier set is handed over.
file delete -force $::env(VIEWS)
file mkdir $::env(VIEWS)
write_verilog -remove_cells [concat $floorplan(tap_master) $route(fillers) $route(decaps)] $::env(VIEWS)/seg.v

# ABSTRACT
# The abstract blocks every layer in use over the whole die. Above the routing layers only the
# supply straps remain, and they are the block's pins, so their layer keeps no obstruction and
# the chip grid can join the straps at the west and east edges.
set lef $::env(VIEWS)/seg.lef
write_abstract_lef -bloat_occupied_layers $lef
set top_level [[[ord::get_db_tech] findLayer [lindex [split $route(signal_layers) -] end]] getRoutingLevel]
set upper {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    lappend upper [$layer getName]
  }
}
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obs 0
set dropping 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
    set dropping 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set dropping [expr {[lindex $words 1] in $upper}]
  }
  if {!$dropping} {
    lappend kept $line
  }
}
set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel
