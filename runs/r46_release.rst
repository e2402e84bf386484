r46 and r47: release 1.5
========================

Both runs cloned the commit into an empty folder with the locked limits beside it and an empty build folder, and
ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

Run r46, commit 1779ec9
-----------------------

The three configurations passed, lock included, in 1 h 24 min:

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seg100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  chain-paths-selftest (see build/seg/logs/chain-paths-selftest.log)
   FAIL  check-equivalence-selftest (see build/seg/logs/check-equivalence-selftest.log)
   make signoff failed: chain-paths-selftest check-equivalence-selftest

Both checks themselves passed; their self-tests failed on expectations of release 1.4. The chain self-test
looked for chain 7 traced as 467 flip-flops, and the new RTL has 468 on ``clk_reg``. The equivalence job failed
on all four broken netlists as it should, but the self-test looked for the changed clock gate among the points
that differ, and on the new base the changed gate is the tree's copy ``clone_1_clone_1_u_labeler_u_gate_u_cell``,
which the job names as its suspect. Commits 45f7f96 and ef954ae read the chain length from the stitching report
and the changed gate from a file that the break script writes, and both self-tests then passed on the same
build.

Run r47, commit ef954ae
-----------------------

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seg100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: no check failed

It took 1 h 23 min 13 s and at most 9.9 GB. Every project check passed, 38 of the base's and 12 of the grade's.
The three final DEFs are those of r46 and of run r45's working build at 6 threads (sha256 beginning
83342af1bc662397, df5e660e5a5365d4 and b1b58f1e6352b497), and every sign-off figure equals r46's. The verdict
lines are in ``runs/excerpts/r46_signoff.txt`` and ``r47_signoff.txt``, and the timing and IR-drop excerpts in
``r46_seg.txt``, ``r46_seg_eco.txt`` and ``r46_seg100.txt``.

Before and after
----------------

===================================  =============  =============  =============  =============
figure                               seg, r42       seg, r47       seg100, r42    seg100, r47
===================================  =============  =============  =============  =============
synthesized cells                    22,964         24,408         23,222         24,841
skew by ``check-clock-tree``         81 ps          98 ps          69 ps          68 ps
latest sink (check)                  3.993 ns       3.892 ns       4.333 ns       4.020 ns
sign-off clock skew                  101 ps         91 ps          69 ps          87 ps
sign-off port skew                   42 ps          38 ps          28 ps          40 ps
setup at ss                          +1.591 ns      +1.135 ns      +0.646 ns      +0.651 ns
hold, worst corner                   +0.092 ns      +0.089 ns      +0.094 ns      +0.090 ns
macro input, ss                      +2.576 ns      +1.764 ns      +1.149 ns      +0.365 ns
block power                          111.5 mW       112.6 mW       138.4 mW       140.3 mW
clock network power                  9.54 mW        9.91 mW        11.12 mW       12.13 mW
static drop, worst rail              1.16%          1.17%          1.23%          1.25%
===================================  =============  =============  =============  =============

The grade's macro input path fell to +0.365 ns: it is the labeler's new search read, from the registered table
data to the table's port-1 address (``u_labeler.u_eq_ram.p1_rdata[5]`` to ``addr1[0]``). The ECO revision added
55 cells and removed 5, moved none, and kept the base's tree (97 ps by ``check-eco-clock-tree``).

Not run: ``make clock-gates``, so the plan's table of clock gate savings is still release 1.3's (run r40); CI on
ef954ae (it passed on 1779ec9 in 9 min 24 s, beside run r46).
