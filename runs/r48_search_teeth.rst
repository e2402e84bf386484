r48: a chain met again in its own cell row
===========================================

The page of ``search_chain`` was given a toothed right leg: teeth at ``cx = 2,030 + 4j`` in cell rows 1 and 2,
and one cell under each tooth in row 3, with background between one tooth and the next. Row 3's run from
``cx = 1,020`` to 2,021 links the bar's label 511 under the 500 single cells' labels, so the label that every
tooth brings back is 500 links from its root. The cases are ``search_teeth_8``, ``_32`` and ``_130``
(``python3 model/gen_cases.py search_teeth``), run by ``make bench-search-teeth`` on the RTL of release 1.5
(ef954ae) at 12.5 ns:

.. code-block:: text

   ERROR line 8 of page 0 held 978 cycles, taken 4562 cycles after the line before, not 3584
   ERROR line 8 of page 0 held 6510 cycles, taken 10094 cycles after the line before, not 3584
   ERROR line 8 of page 0 held 23121 cycles, taken 26705 cycles after the line before, not 3584

=====  ====================  ===================================
teeth  line 8 held (cycles)  with a solid leg (``search_chain``)
=====  ====================  ===================================
8      978                   0
32     6,510                 0
130    23,121                0
=====  ====================  ===================================

Cause. A label that was linked under another earlier in the same row keeps that parent, because the resolver
merges its record into it, so path compression leaves it out. The four remembered labels are those at which
searches ended, next to the root, and a search reaches them only at the end of the chain. Each tooth therefore
walks the chain again, about 230 cycles with the teeth's searches overlapping. The same holds for a row that
reads back several deep chains in turn.

Nothing was changed in the RTL. A mend must give such a label's search an answer that does not walk the chain,
without changing the parent that the resolver merges along, and its cost must be bounded for a whole row, not
for one search. Neither a larger memory of found labels nor compression of the first label alone bounds a row
whose chain is met again between other searches, and a search that walks each link of the row once can still
need 510 table reads, about 1,020 cycles, against a margin of about 1,005 cycles before line 8 is held. The
bench stays out of ``make benches`` and CI as a listed miss until the labeler is mended.
