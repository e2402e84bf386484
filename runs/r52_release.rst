r52: release 1.6
================

The run cloned commit 9eb3c7e into an empty folder with the locked limits beside it and an empty build folder, and
ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

It took 1 h 40 min and exited 0:

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seg100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: no unlisted failure; open and listed in signoff/pending: check-floorplan seg100/check-floorplan

Of the 50 project checks, 48 passed, and both grades' floorplan checks were reported OPEN on the starting
utilization, with the reason that ``signoff/pending`` gives (run r51). The verdict and check lines are in
``runs/excerpts/r52_signoff.txt``, and the slack and IR-drop excerpts of each configuration in
``runs/excerpts/r52_seg.txt``, ``r52_seg_eco.txt`` and ``r52_seg100.txt``. The three final DEFs are byte for byte
those of run r51 in the working build folder (SHA-256 ``9e4742910c682b4e``, ``70593a8bfafe1e4a`` and
``49a3ebb98765ce49``), so every figure is run r51's, and ``record`` passed against the file that run r51 wrote.

Sign-off's mutant draw listed five survivors on the base. Four are those of earlier releases
(``u_stats.child_hash[11]``, ``u_sync.records[26]``, ``u_regs.addr_q[0]`` in the ``RECORDS`` read and
``u_sync.status_taken`` never reset). The fifth is new, ``u_labeler.up_right[12]`` stuck at 1 where it becomes
bit 0 of ``merged_field``. That value only decides whether the run's end writes its anchor's field, and bit 8
whether the root crosses 256. With bit 0 forced high the anchor's field can read one higher than it is, so when
the run's root has not moved, the run's end writes the field with the value that it already holds. When the
root has moved it is lower than the field, and the write is made either way. The outputs cannot differ, so no
test can catch this mutant, and it stays a listed survivor.

The layout pictures in ``runs/pictures/`` were drawn from run r51's layouts, which this run repeated byte for byte.

Not run here: CI, which passed afterwards on 625498c in 7 min 14 s from a fresh clone with an empty HOME; the proofs of the hash-hold mutant that
``make signoff`` does not run; peak memory was not measured.
