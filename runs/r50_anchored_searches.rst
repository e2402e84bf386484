r50: anchored root searches
===========================

Run r48 left the labeler walking a chain built in its own cell row each time the row met it again. Commit
73d70eb changes how the equivalence memory is used within a row (plan, section Root searches). A label linked in
the row points at its set's anchor, whose field holds the root, and the root's field holds the anchor. The parent
that the resolver merges along goes to a byte above the row store, and the resolver reads it there. The run's
anchor follows the run's root in registers and is written once, as one byte, when the run ends. The labeler's
flip-flops grow from 6,032 to 6,482 on ``clk_pix`` (``check-clock-tree``), mostly the anchor carried with every
root that the labeler holds and the resolver's five merge-parent half-words.

All runs below are the G9 bench at 12.5 ns on the RTL of 73d70eb, against the RTL of release 1.5 (ef954ae), with
the bench's new figure of the longest wait of a cell row: cycles in which the labeler holds a cell and does not
take it. The worst-search pages are ``search_worst_*`` (commit b7ed32c), built from the specification to stress
the searches: a chain of up to 384 roots met again under teeth with five two-label pieces between them that
flush the last four found labels, 63 sets of eight nested arches and seven arches over a 440-root chain whose
right legs come back in turn, seven nested bars with chains of their own, a chain that six later runs of the
row extend, and random pages.

=========================  ======================  =============================  ==================================
case                       ef954ae: held, waits    73d70eb: held, waits           notes
=========================  ======================  =============================  ==================================
``search_chain``           0, 510                  0, 179
``deep_chain``             0, 520                  0, 180                         row 3 reads the table 512 times,
                                                                                  was 767
``search_teeth_8``         978, 1,983              0, 179
``search_teeth_32``        6,510, 7,515            0, 179
``search_teeth_130``       23,121, 24,126          0, 179
``search_worst_evict``     16,248, 13,244          0, 140
``search_worst_arches``    2,129, 3,134            0, 219
``search_worst_lineages``  7,971, 5,559            0, 173
``search_worst_random``    0, 91                   0, 106
``odd_pages``              0, 45                   0, 45
=========================  ======================  =============================  ==================================

Held is the sum of cycles that lines inside a page were held past their slots, and waits the longest wait of
one cell row. On the new RTL the longest waits of the chain and teeth pages are in cell row 4, which reads back
row 3's 500 and more label runs, and no longer in row 3. The same pages at 10 ns held nothing either
(``make bench-search-worst`` runs both periods). ``make benches`` and its self-tests, sign-off's ``bench`` group
(16 items) and ``design`` group passed on 73d70eb.

Two mutants check the benches. With every link making a new anchor (``search_anchor_unused``), each label points
at the root it was linked under, as in release 1.5: ``deep_chain``'s row 3 reads the table 767 times and
``search_teeth_8`` holds line 8 for 978 cycles, release 1.5's figures exactly. With labels linked under the
root rather than the anchor (``search_link_keep``), the arches page holds line 38 for 183 cycles and waits
1,188 cycles in that row. The mutant of release 1.5's search chain self-test, the check stage's chase flag
stuck, now changes nothing on ``deep_chain``, whose one search no longer chases, so that self-test takes the
first mutant and the old patch was removed.

The search structure was also checked outside the RTL by ``model/search_check.py``, which keeps the anchors'
fields beside the model's parents and searches every label of the row above from one column behind to eight
ahead at every cell: 1,352,344 searches over the chain, teeth and worst pages and 40 random, blob and comb pages,
every one ending at the model's root within three fields past its first label.

Not shown: a bound on a row's waits for every page. The plan gives the reasoning and these pages as evidence;
the largest wait measured, 219 cycles, is about a fifth of the 1,005 cycles before a line is held.
