r01: first synthesis of the full RTL
====================================

The first complete RTL (commit 26a5de9, all units and the nine macros under ``seg``) was
synthesized with ``make synth``: slow-corner library, registers kept by name and polarity,
the five instantiated clock gates kept, 8 threads.

===================  ==============
Figure               Value
===================  ==============
Cells                21,471
Registers            6,035
Clock gates          5
Total area           2,706,506 um2
Macro area           2,467,020 um2
Logic area           239,486 um2
===================  ==============

The count is well under the 38,000-cell estimate of the plan, so the core, which is
sized from the synthesized area, came out slightly smaller than the plan's 5,100 x
1,275 um (see r02). The synthesis estimate met 12.5 ns with 0.03 ns to spare; its latest
path ran from ``u_classifier.text_edge[0]`` to ``u_classifier.rec_header[9]``.

Two warnings of the reader were left to the labeler's owner: names used ahead of their
declaration in ``rtl/seg_labeler.sv`` (``squash_label``, ``squash_root``, ``squash_go``).
