r11: cases of the second plan review, and the merge rounding
============================================================

A second review of the plan gave six cases (design review rows C1 to C6). Each got a directed test, run on the
RTL of commit 271b583 with the model's cases, and the model's own checks ran with them.

Merge truncation (C4)
---------------------

The model's share check gained the review's case: a solid record of 640,000 cells at exponent 6 takes 10,000
pieces of 60 halftone cells, each merged from exponent 0 (``check_piece_merges`` in ``model/ccl_check.py``; the
quick form merges 4,000 pieces of 6 cells). With the specification's merge, which shifted the smaller record's
mantissas down, every piece became 0:

.. code-block:: text

   pieces: 10000 pieces of 60 halftone cells into 640000 solid cells, e=6, halftone 0.4839 edges 0.0082
   FAIL piece merges: share errors 0.4839 0.0082 at exponent 6

A merge now rounds the shifted mantissa ``m`` up when ``m mod 2^n`` exceeds the top ``n`` bits of the position
hash of the merged record's far corner, so each piece adds ``m / 2^n`` on average. With that rule the whole check
passed (``python3 model/ccl_check.py``, 5 min):

=======================================  ==============  =============
case                                     before          after
=======================================  ==============  =============
10,000 pieces of 60 cells, e = 6 to 7    0.4839          0.0001
4,000 pieces of 6 cells (quick form)     0.0894          0.0001
screens, photo and random, every size     0.0030 (r06)    0.0032
=======================================  ==============  =============

The RTL forms the merged record's hash as the record is taken, a cycle before the add, and both sums of each
count are formed so that the late carry only selects. Only the ``merge`` case's records changed. The new case
``merge_pieces`` (1,280 one-cell pieces joining a block at exponent 1) passes on the new RTL and fails on the
old one (cells 10,406 against 11,047).

The other cases
---------------

Every directed case passed on the RTL as it stood, and every one of the twelve bench runs passed with them
(13.9 s of CPU in all, from 11.5):

====  ================================================  ==========================================================
row   case and run                                      result
====  ================================================  ==========================================================
C1    ``labeler_lag``, backpressure                     row starts 123 cycles before the next pair, 1,482 stall
                                                        cycles; the first line waits and is taken 3 cycles after
                                                        the row's last cell
C2    ``page_turn``, pages                              no label or record carries over a normal or a cut page end
C3    ``page_turn``, pages                              page 2's band levels 180, 180, 183, 179, 178, 178
C5    ``exhaust_close``, exhaust                        R closes incomplete, and the part below the run too
C6    uncommitted width before a pixel reset, resets    the page runs on the committed bundle
====  ================================================  ==========================================================

Two probes showed that the new tests can fail. With the admission rule of cell forming removed, the new
assertion (a first-line word written while the previous row is pending) fired in the backpressure and big
runs, and without the assertion ``labeler_lag`` gave 888 record beats instead of 160. A register side that
answers the fetch from the register file instead of the held bundle failed the new resets step. Neither probe
was committed.

Not run here: the sign-off command's gate simulation, coverage and mutants, which the full sign-off of run r14
covers.
