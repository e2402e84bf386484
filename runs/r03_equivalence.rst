r03: equivalence of the placed netlist
======================================

After the RTL of commit 113c549 the CI flow's proof of the placed netlist against the RTL
ended without an answer after 8 minutes and 97 CPU minutes: the tool found no relation between the
registers (its verdict line is in ``tools/log_excerpts.rst``).

The reference's findings showed why: three reads can pass the end of an array, so the RTL
leaves their value open (x), and the job required the netlist to agree whatever x held::

  rtl/seg_labeler.sv:776: this read of slot_item can pass the end of [0:6]
  rtl/seg_resolver.sv:148: this read of word_data can pass the end of [0:4]
  rtl/seg_resolver.sv:149: this read of word_index can pass the end of [0:4]

The job now takes such open values as don't-care when the findings list them, and keeps
the list beside the job. The proof also runs in two steps: the RTL against the synthesized
netlist under the synthesis stages, then that netlist against the placed one with the
registers paired by name and ``scan_en`` held low.

================  =======================  ===============
Job               Before                   After
================  =======================  ===============
RTL to placed     no answer, 8 min         --
RTL to synthesis  --                       equivalent
synthesis to      --                       equivalent,
placed                                     paired
Wall time         8 min 43 s               11 s
================  =======================  ===============

The checker's threads now follow make's setting (8). The placed floorplan of this RTL met
its targets (45.0% at start) with a worst setup slack of +0.615 ns at placement.
