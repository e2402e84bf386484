# CLOCK TREE CHECK
# The clk_pix tree of a routed layout against the specification's latency and skew targets of
# the settings, by the project's own measure (flow/seg/clock_arrivals.tcl): late arrivals at ss,
# derates included, at every register and macro clock pin, on the sign-off extraction of the
# layout's DEF with the kit's max rules, in the open tool as the views' parasitics are made.
# CLOCK_CHECK_DEF names another layout (the self-test's). The script stops with an error on a
# missed target, and on a tree that it cannot read.
source flow/seg/setup.tcl
set stage [expr {[info exists ::env(CLOCK_CHECK_DEF)] ? "clock_check_selftest" : "clock_check"}]

read_views
read_libraries slow
if {[info exists ::env(CLOCK_CHECK_DEF)]} {
  read_def $::env(CLOCK_CHECK_DEF)
} else {
  read_def [stage_path final def]
}
set ::clock_tree_built 1
read_constraints
set_layers

set rules $route(signoff_rules)
if {![file exists $rules]} {
  error "no extraction rules at $rules"
}
foreach {layer ohms} $route(via_ohms) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef [report_path $stage.spef]
write_spef $spef
read_spef $spef

source flow/seg/clock_arrivals.tcl
set tree [report_clock_arrivals $stage]
if {[dict get $tree registers] < 1000 || [dict get $tree macros] != 14} {
  error "the clk_pix tree reaches [dict get $tree registers] registers and [dict get $tree macros] macro clock pins"
}
set verdict [expr {[dict get $tree latency_verdict] eq "met" && [dict get $tree skew_verdict] eq "met" ? "PASS" : "FAIL"}]
set line [format "CLOCK %s: clk_pix latency %.3f ns (target %.3f), skew %.0f ps (target %.0f), %d registers and %d macro clock pins" \
  $verdict [dict get $tree high] $clock(latency_target) [expr {1000 * [dict get $tree skew]}] \
  [expr {1000 * $clock(skew_target)}] [dict get $tree registers] [dict get $tree macros]]
set out [open [report_path $stage.clock.rpt] a]
puts $out ""
puts $out $line
close $out
puts $line
if {$verdict ne "PASS"} {
  error "the clock tree misses its targets"
}
