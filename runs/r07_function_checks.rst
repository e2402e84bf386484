r07: function checks of the integrated RTL
==========================================

``signoff run signoff/seg.toml --only lock,design,bench`` and then ``--only coverage,mutants`` on commit
113c549, the first commit with every unit in place.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 23 s
   figures: bench_stall_cycles=0 bench_line_pitch_cycles=3584 bench_line_pixels=5120 bench_lines=32
   PASS  coverage     3 of 3 items passed, 31 s
   FAIL  mutants      1 of 2 items passed, 321 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)

The eleven bench runs took 9 s together in Verilator, against the 40 s allowed. The workload run gives no
refused beat at a 3,584-cycle pitch on 5,120-pixel lines.

The control-logic draw passed (17 of 20). The draw over all modules left seven survivors:

- the register read multiplexer's compare for ``RECORDS``;
- the classifier's width bound (``x_max + 1``) and one bit of the latched ``text_max_width``;
- the statistics merge's alignment shift of the cell count;
- the labeler's incomplete flag for an overflow run that touches a labeled neighbour;
- ``tag_room`` stuck at 1 in the tag output;
- the first stage of the register-side reset synchronizer stuck at 1.

Each of these is a gap in the bench, not in the design: no run puts a component exactly at the width bound or a
width threshold with bit 8 set, merges two records of different exponents with a large count, lets an overflow
run touch a labeled component, fills the tag output past one row, or checks the first acknowledged edge after a
register reset. They stood in ``signoff/pending`` while the runs that reach them were written.

A twelfth bench run, ``classes``, replays the workload under class thresholds of the bench's own choosing and
recomputes each record's class from its fields, and the shapes and register runs were sharpened. With it the
draw over all modules passed:

=========================  ==================  ==================
item                       first run           with ``classes``
=========================  ==================  ==================
mutants, all modules       23 of 30 (76.7%)    27 of 30 (90.0%)
mutants, control logic     17 of 20 (85%)      18 of 20 (90%)
lines covered              --                  98.6%
branches covered           --                  96.9%
=========================  ==================  ==================

Survivors left: the register read multiplexer's compare (no effect found on any counter read), the merge's
alignment shift when the child's exponent is the larger, the labeler's overflow-touch flag for particular upper
roots, the labeler's clock-gate enable stuck at 1 (no functional effect) and the resolver's scan hold. The
merge branches are also the uncovered lines of ``seg_stats_merge.sv``.

Four further cases then reached the last answerable survivors: ``merge`` (records merged at exponents 1 and 2
in both orders, the second sum past the cell limit), ``exhaust_upper`` (overflow runs under live components),
``exhaust_chain`` (an incomplete flag passed along two links made after exhaustion) and ``path_compress``
(an upper label two links from its root). Each was seen to fail with its mutant in and to pass without it.

=========================  ==================  ==================
item                       with ``classes``    with the new cases
=========================  ==================  ==================
mutants, all modules       27 of 30            29 of 30
mutants, control logic     18 of 20            19 of 20
lines covered              98.67%              99.24%
branches covered           96.98%              98.38%
all twelve runs            8.5 s               10 to 11 s
=========================  ==================  ==================

The two survivors left cannot be caught by a test of this length. The ``RECORDS`` compare drives only bits
27:24 of the read data, after synthesis splits the multiplexer by bits, so it shows only after 16,777,216
records, about eight full pages. The labeler's gate enable stuck at 1 only keeps its clock running. A second
draw (``--seed 2``, outside CI) first caught 24 of 30 over all modules and 16 of 20 in control logic. Two more
cases and one more reset sequence answered three of its survivors: ``exhaust_pair`` (two live labels that
differ only in bit 8 under one overflow run), ``pass_wait`` (a pass whose merges wait behind a close held by a
stopped record output; it also covers the resolver's wait branch) and a pixel reset released while the register
side is still in reset. The second draw then caught 26 of 30 and 17 of 20, and the standard draw stayed at 29 of
30 and 19 of 20. The survivors left in the second draw change no output: a one-cycle start value that table
initialization hides, a search that re-reads two bins it has already cleared, the tagger on the falling edge
with every crossing of it registered, a scan-mode reset bypass, a compression write to label 0's unused entry,
and two redundant conditions at a page end.
