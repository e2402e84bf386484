# CLOCK TREE
# laypnr's tree builder spends skew on data-path slack unless -max_skew bounds it, so the
# bound from the settings is passed. The labeler's and the statistics' gated registers each
# span about 1.5 mm, and -clone_clock_gates lets the builder copy a gate where its registers
# lie far apart, which keeps the gated trees as shallow as the free ones. The equivalence job
# lets paired registers take their clock from these copies (cloned_gates).
set tool_options(clock_tree_synthesis) [list -max_skew $clock(max_skew) -clone_clock_gates]

# EXTRACTION FOR TIMING
# laypnr hands the extraction to its timer directly, in place of the SPEF that OpenROAD's
# timer reads.
proc extract_for_timing {rules stage} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# CLOCK TREE ESTIMATES
# Once set_extraction_rules_file has read a deck, laypnr's wire estimates follow that
# deck's extraction, so the tree builder balances the clock for the wires that the
# extraction will find rather than for setRC.tcl's layer values.
# laypnr's current extraction engine gives the routed clock nets about a sixth more capacitance
# than the open tool's extraction, on which sign-off times, and its engine of commit 164eeb49
# comes within 4% on the whole. Where the settings ask for it (clock(signoff_forecast)), the
# tree is balanced on estimates of that engine.
proc forecast_extraction {rules} {
  if {[info exists ::clock(signoff_forecast)] && $::clock(signoff_forecast)} {
    set_extraction_version 164eeb49
  }
  set_extraction_rules_file $rules
}
