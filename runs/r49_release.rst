r49: release run of the documents of release 1.5
================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of 90c8791 (release 1.5's design, ef954ae, with
documents changed since) with an empty build folder and the locked limits beside it, on a new machine of the
same kind, at 8 threads. It took 1 h 23 min 33 s and 9.9 GB, and exited 0:

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seg100: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check of both grades passed (``runs/excerpts/r49_signoff.txt``). The three final DEFs are byte
for byte those of run r47 (SHA-256 ``83342af1bc662397``, ``df5e660e5a5365d4`` and ``b1b58f1e6352b497``), and
every sign-off figure is r47's: setup +1.135 ns on the base and +0.651 ns on the grade, hold +0.089 and
+0.090 ns, 112.6 and 140.3 mW.

The integration notes took their figures from this run, which the earlier notes gave from release 1.4's run
r42: insertion delays, arrival ranges, supply current and drop, the ECO's cells and tree, the grade's half-cycle
read and the scan chain lengths. The insertion delays now come from ``make insertion-delays``, a script of the
project on the final layout and sign-off's extraction of each corner. Run r42's figures were measured without a
committed script, and release 1.4 was not rebuilt to run the new one on it, so whether the two measure alike is
not known and the two sets are not compared. The plan's clock-gate table took ``make clock-gates`` of this run: the labeler's gate now clocks
1,071 flip-flops (938 in release 1.3), and the gated flip-flops save about 9.48 mW at 80 MHz and 11.65 mW at
100 MHz on the workload (estimates).
