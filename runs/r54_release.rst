r54: release 1.7
================

Release 1.7 is commit 7c4b60d. Its RTL, constraints and layout scripts are those of release 1.6; it adds the
benches, cases and probes of run r53, and an ECO test patch that applies to the current model.

Cause of the repair: from commit 0f99d47 on, ``make signoff`` stopped before any sign-off, exit 2, because the
ECO revision's test patch (``eco/tests.patch``) took the end of the model's case list as context, and the cases
of run r53 had been added there. The patch now inserts its ``tall_text`` case after ``search_worst_rung``.
``make ci`` now builds the ECO revision's patched copy, writes its cases with its own model and runs its bench
(``ci-eco-function``, about 15 s). On commit b322fa1 with the new CI target it exits 2 at the rejected hunk, as
the failing ``make signoff`` did; on 7c4b60d it passes.

The run cloned commit 7c4b60d into an empty folder with the locked limits beside it and an empty build folder, and
ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

It took 1 h 32 min and exited 0:

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seg100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: no unlisted failure; open and listed in signoff/pending: check-floorplan seg100/check-floorplan

Of the 50 project checks, 48 passed, and both grades' floorplan checks were reported OPEN on the starting
utilization (45.78% and 45.82% against 45% +-0.5), with the reason that ``signoff/pending`` gives. The verdict
and check lines are in ``runs/excerpts/r54_signoff.txt``; apart from their times they are those of run r52, line
for line. The three final DEFs are byte for byte those of runs r51 and r52 (SHA-256 ``9e4742910c682b4e``,
``70593a8bfafe1e4a`` and ``49a3ebb98765ce49``), and ``record`` passed against ``runs/signoff.csv``, so every
figure of the README is run r51's, repeated here; the slack and IR-drop excerpts of run r52 stand for these
layouts.

Sign-off's mutant draw listed the same five survivors as run r52, on the base and on the ECO revision's copy:
``u_stats.child_hash[11]``, ``u_sync.records[26]``, ``u_regs.addr_q[0]`` in the ``RECORDS`` read,
``u_sync.status_taken`` never reset, and ``u_labeler.up_right[12]`` stuck at 1, which cannot change an output
(run r52).

CI (``.ci/run``, which calls ``make ci``) passed on 7c4b60d in 7 min 26 s from a fresh clone with an empty HOME and
3 threads, with both floorplan checks reported OPEN; it ran beside this run.

Not run here: the proofs of the hash-hold mutant that ``make signoff`` does not run, and the throughput probes of
run r53, whose RTL is unchanged; peak memory was not measured.
