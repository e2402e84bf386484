r44: four RTL faults of release 1.4
==================================

Four faults of release 1.4 (commit bb5068b) needed RTL changes. Two put a page on the wrong configuration, and
two held a full-width line past its slot. Each got a test of the project's own, which we ran on the RTL of
release 1.4 and on the mended RTL of release 1.5. The top-level bench is unchanged. Every run below is a make
target of ``make ci`` on the RTL in the simulator, or a scratch bench named as such.

Held page start on a later bundle
---------------------------------

A page start that cuts a page is taken and held while the cut page's end-of-page work runs. The applied copy
was loaded at the release of the hold from the received copy as it stood then, so a bundle committed during the
hold (commit busy clears in 12 ``clk_reg`` cycles, long before the release) took effect on the new page. The
synchronizer now keeps a start copy that trails the received copy by one cycle and stops while a cutting page
start is held, and the applied copy is loaded from it (125 flip-flops). The same change makes a bundle that
arrives in the cycle of a normal page start apply from the next page, as the interface's table says; release
1.4 applied it to that page.

``make bench-cut-commit`` cuts a 64 x 12 page after five lines, commits bundle B right after the new page's
first beat is taken, and compares both pages on bundle A and the page after on B with the reference model, for
four bundles B (``TAG``, ``CLASS_SHARE``, ``fg_threshold`` with ``background_init``, and the height):

==========================  =======================================  ==================
run                         release 1.4                              release 1.5
==========================  =======================================  ==================
12.5 and 10 ns              25 errors each: the new page ran on B    BENCH PASS
first tag row, ``TAG`` B    ``00000000``, where A gives ``000000aa``  A's row
==========================  =======================================  ==================

Reset crossing
--------------

``rst_pix_n`` clears the link flip-flops of the register side asynchronously, and the commit's start and the
status take were plain logic on them, feeding the load enables of 129 and 114 flip-flops that the reset does
not clear. A reset inside the capture window of that edge could leave a held bundle made of two register
states, or a torn status snapshot. The pixel side's snapshot had the same structure against ``rst_reg_n``.
Each such load now follows one flip-flop of its own domain's reset, decided a cycle ahead (``cfg_start``,
``status_taken``, ``snapshot``), as the pixel side's ``cfg_taken`` and ``taken_valid`` already did. Commit
busy is now the OR of the pending and sending flags. A zero-delay simulation cannot reach the fault, so the test
is structural: ``make check-reset-crossings`` lists every register whose data, enable or synchronous reset
comes through logic from a flip-flop that the other domain's reset clears, and passes only one-bit decisions
named with a reason in ``scripts/reset_crossings.allow``.

==============================  ======================================  ======================================
run                             release 1.4                             release 1.5
==============================  ======================================  ======================================
``check-reset-crossings``       FAIL: 38 registers, 364 bits            PASS: 7 registered decisions
==============================  ======================================  ======================================

The check reads the RTL as the open synthesis elaborates it, one register deep, and cannot prove that an
allowed flip-flop decides for the whole of its load. A scratch bench of the synchronizer alone gave commit busy
9 to 11 ``clk_reg`` cycles after the write's acknowledge and events in ``ERRORS`` at most 13.6 cycles after the
snapshot, both as before.

Labeler search and free-label stalls
------------------------------------

A root search step was a port-1 read whose result passed three registers before the next step could be
granted, about five cycles a step, and a new label cost a stall cycle whenever runs started every other cell,
because the free stack's prefetch could not keep up. The labeler now issues the next search read and free-stack
read from the stage where the data arrives, reads both halves of a word so that a parent that is the other
label of the word costs no read, keeps four free labels, queues three writes, and remembers the roots that its
last four searches found. The labeler grew from 4,461 to 5,804 cells and from 942 to 1,075 flip-flops in
synthesis at 4 threads.

``make bench-search-chain`` runs the 5,120 x 10 page whose cell row 3 links 500 roots into one chain, and the
same page with the deepest chain that 512 labels allow (510), at the full-width pitch. Cycles of a cell row
were counted with a scratch probe bench:

=====================================  ===============================  ===============================
case                                   release 1.4                      release 1.5
=====================================  ===============================  ===============================
``search_chain``, cell row 3           5,062 cycles, line 8 held 1,504  3,063 cycles, no line held
``deep_chain``, cell row 3             5,112 cycles, line 8 held 1,551  3,073 cycles, no line held
``search_chain``, rows 0 and 2         3,069 and 3,060 cycles           2,560 and 2,563 cycles
``labeler_lag``, cell row 23           2,496 cycles                     1,126 cycles
=====================================  ===============================  ===============================

Last cell row of an odd page
----------------------------

The last cell row of a page of odd height was made pending only at the page end, so its labeler and resolver
passes ran while the next page's first line pair arrived. Cell forming now streams that row at its only line's
first beat, as it does for the second line of a pair, and takes the row's last column from the page geometry.
A page cut after an odd number of lines still starts its last row at the cut, the only point where its end is
known.

``make bench-line-slots`` offers every line at its slot and holds each page start to a limit from the cycle it
is due (850 cycles after a page of odd height, 300 after one of even height), and every other line to none:

=====================================  ===========================================  ==================
case                                   release 1.4                                  release 1.5
=====================================  ===========================================  ==================
``odd_last_row``                       page start 2,066, its line 2 held 771        295, none held
``odd_random``                         page starts up to 1,598, line 2 held 80-150  295, none held
``close_pass_odd``                     page start 2,066, its line 2 held 771        812, none held
``close_pass_even``                    295, none held                               295, none held
``odd_pages`` (``make bench-g9``)      page starts up to 1,604                      up to 300
=====================================  ===========================================  ==================

Scratch cases run with a copy of the bench that measures from the slot: a 5,120 x 7 page with the 510-deep chain
in its unpaired last line took 295 cycles; pages cut after an odd number of lines held the next page's second
line pair 771 cycles (46 with 384 labels), as before; one-line pages that each close about 500 components fell
behind their slots by 663, 1,692 and 4,016 cycles, because each waits for the end-of-page pass of the page
before. The specification states these two cases apart.

Other checks
------------

- ``make ci-function`` (lock, design, bench 16 of 16, coverage, mutants) and ``make ci-grade-function`` passed
  on the merged RTL; ``make benches`` passed its 32 runs and ``make benches-selftest`` its self-tests.
- Sign-off's mutant draw has two new survivors: ``u_labeler.check_chase`` stuck at 0, which only adds a
  duplicate read, and ``u_sync.status_taken`` never reset, which matters only when ``rst_reg_n`` is applied
  with ``clk_reg`` stopped. Neither changes an output of the top-level bench, which stays as it is.
- The synthesized netlist grew from 22,964 to 24,417 cells and 6,496 registers with ``LIVE_LABELS`` = 512.
- ``make rtl-release-equivalence`` proves the RTL equal to release 1.2's; the RTL of release 1.5 differs on
  purpose, so the proof holds at commit 1464e86 and was not run on the new RTL.
