r53: throughput margin at the full-width pitch
==============================================

Release 1.6 promised the 3,584-cycle pitch at 5,120 pixels only for the pages that had been run. To decide
whether the pitch can be promised for every page, this run measures how much of a cell row's budget the worst
pages use and looks for worse ones. The RTL is release 1.6's (last changed in 56bd187); only benches, cases and
probes were added, in commits 7309dd1 and 0f99d47.

The G9 bench gained two figures. ``resolver_pass_cycles_worst`` is the longest pass of a run, from the edge that
samples the labeler's pass request to the edge that samples the resolver's done. ``labeler_row_margin_worst`` is
the least number of cycles from the edge that takes a cell row's last cell to the edge that takes the next line
start of the same page. With the labeler of release 1.5 (the ``search_anchor_unused`` mutant), which holds line 8
of ``search_teeth_8`` for 978 cycles, the margin reads 3 at the held line, so a line is held once a row's
lateness and waits pass 1,005 cycles. A row that neither starts late nor waits leaves 1,008.

Benches
-------

``make bench-search-chain bench-search-teeth bench-search-worst`` on 0f99d47, 12.5 ns. The figures at 10 ns are
the same in every case, and every run passed.

=========================  ============  ============  ============  ======
case                       row waits     pass          margin        held
=========================  ============  ============  ============  ======
``search_chain``           179 (row 4)   4,274         998           0
``deep_chain``             180 (row 4)   4,346         998           0
``search_teeth_8``         179 (row 4)   4,274         998           0
``search_worst_evict``     140           3,464         868           0
``search_worst_arches``    219           3,899         789           0
``search_worst_lineages``  173           4,202         920           0
``search_worst_random``    106           2,049         902           0
``search_worst_comb``      437           528           571           0
``search_worst_ladder``    484           4,308         524           0
``search_worst_mixed``     506           2,765         502           0
``search_worst_zipper``    765           4,266         243           0
``search_worst_rung``      769           4,340         66            0
=========================  ============  ============  ============  ======

The comb, ladder and mixed pages are built from a description of the pages on which the plan's 219-cycle margin
had been passed. On the comb, 425 of the 437 waits of its row are cycles in which the row store's read of the
row above was put off by the row's own write to the same RAM. The zipper and rung pages are the worst that the
probes found.

Probes
------

``tests/probes/search_waits.py`` measured about 13,200 pages: page families built to combine the causes of a
wait, then tile searches and cell-by-cell refinements from the best of them, with a wrapper bench that sorts
every wait cycle by the first term of the take condition that fails. Its best pages wait 765 cycles in one row
without label overflow (``search_worst_zipper``) and 769 with it. The causes it found:

=======================  ==================================================  =======================
cause                    what it takes                                       largest seen in a row
=======================  ==================================================  =======================
read-ahead put off       a row store read that meets the row's own write     847 put off, 435 waits
                         to the same RAM; the read-ahead has no slack
label reads              lowest priority on the table's read port, and a     440 same-word conflicts
                         read waits for a write of the same word
root searches            up to four more reads, two cycles each              450
write queue              two writes a link, one a cycle, and the anchor      507
                         write at a run's end
merge-parent queue       a byte a link in a free row RAM cycle               0
free-stack prefetch      the next free label's link                          0
=======================  ==================================================  =======================

The causes share the slots' lead, so they do not add up in the same columns. Every cause but the read-ahead's
is tied to label reads and writes, which the 511 live labels limit. The probe could not argue a bound of 1,005
from the RTL: the read-ahead alone can put off 854 reads in a row.

``tests/probes/row_lateness.py`` builds pages whose longest pass is followed by rows that wait. Across its runs
the next row's lateness was the row's lateness and waits plus its pass, less 4,603 cycles (437 and 4,308 gave
142, 436 and 4,340 gave 173). Its best page, ``search_worst_rung``, waits 436 cycles in the row that links the
510 lines of a ladder beside a comb's teeth, takes 4,340 cycles of passes, and starts the next row's solid run
173 cycles late, which then waits 769: 942 of the 1,005. A hill climb of 1,465 edits from that page and
another from a 509-line page found nothing worse. The lateness did not carry past one row: the row after the late one has a
short pass, and a second long pass needs about 450 more links while the ladder still holds 510 labels.

Resolver passes
---------------

The resolver's costs were counted from its RTL (plan, section Throughput and cycle budgets) with the record
output ready. The most is 4,349 cycles, for one set of 511 labels with every label but the root held and not a
root. ``deep_chain``'s row 3 has that shape and takes 4,346. This is more than the one line pitch, 3,584
cycles, in which the requirements ask the resolver to finish a row; the design gives it 4,603 cycles after a
row that does not wait. With the record sink's random stops, a scratch page whose row closes 511 components
took 19,301 cycles instead of 2,819, as the plan's flow control allows.

Outcome
-------

No page holds a line, and the worst known leaves 63 cycles. No bound holds for every page, so the full-width
pitch is listed as a miss in the README and in ``signoff/pending``, and the plan states it.

Read-ahead trial
----------------

``tests/probes/readahead_three_words.patch`` lets the row store keep three words in flight or buffered instead
of two. On a copy of the RTL with it, at 12.5 ns, every case passed with the expected records:

=========================  ==============  ==============
case                       row waits       margin
=========================  ==============  ==============
``search_worst_comb``      437 to 13       571 to 995
``search_worst_ladder``    484 to 227      524 to 781
``search_worst_mixed``     506 to 261      502 to 747
``search_worst_zipper``    765 to 510      243 to 498
``search_worst_rung``      769 to 514      66 to 494
``search_worst_random``    106 to 67       902 to 941
=========================  ==============  ==============

``search_worst_arches``, ``_evict``, ``_lineages`` and ``deep_chain`` did not change, and ``make benches`` passed
on the copy. The worst left is the
write queue's wait a link on the zipper. The trial is not in the design: it changes the RTL, so it needs a new
layout and sign-off of both grades, and the probes were not run on it.

Not run: ``LIVE_LABELS`` = 384, since the benches build the block at 512; the probes' pages through
``model/search_check.py``; any layout. The probes stop on a time limit, so their climbs are repeatable only for
the same number of batches.
