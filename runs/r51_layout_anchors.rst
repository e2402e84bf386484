r51: layout of the anchored searches
====================================

The RTL of run r50 went through the unchanged flow of release 1.5 in the working build folder at 8 threads
(``make final``, ``make eco``, ``make GRADE=seg100 final``), with sign-off's ``slack``, ``clocks``,
``electrical`` and ``frozen`` groups on each configuration, each ``--only`` run with its own ``--out``. Those
passed at once: setup +1.071 ns on the base, +1.000 ns on the ECO revision and +1.093 ns on the grade. Three
things needed a change before the whole run.

- The ECO's test patch no longer applied, since the case list of ``model/gen_cases.py`` had grown. Its context
  was taken from the new list (commit 6ea17c2). ``make signoff-config`` then wrote the four decision cells that
  the net search finds in the new base netlist into the frozen check's exceptions.
- A first ``make signoff SIGNOFF_FLAGS=--record`` was stopped after the base's ``rtl`` group failed:

  .. code-block:: text

     fail registers: 42 of 6887 registers' next states differ from the RTL: u_labeler.u_rows.pass_select[0], ...
     note: 66 registers of the RTL have no partner: u_resolver.word_merge[1][14], ...

  Sign-off's reader took the two new arrays, the resolver's queued merge parents and the pass read's select,
  as memories and named their bits by element, where synthesis names the bits of an array over the whole
  array. The merge parents now ride in the top half-word of the resolver's queued table words, and the select
  in two plain registers (commit 56bd187). ``rtl`` then passed on both grades, and the layouts were built
  again.
- The whole run below found starting utilization over its tolerance in both grades.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8`` on commit 8f6a747 then gave

.. code-block:: text

   SIGNOFF PASS seg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS seg100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  check-floorplan (see build/seg/logs/check-floorplan.log)
   OPEN  seg100/check-floorplan (see build/seg100/logs/check-floorplan.log): starting utilization is 45.82%, ...
   make signoff failed: check-floorplan

and every other project check of both grades passed. The base's floorplan check failed on one item only:

.. code-block:: text

   FAIL utilization at start is 45.78%, not 45%

Starting utilization
--------------------

The die was fixed at the RTL freeze for 45% starting utilization and is the outline that the neighbouring
blocks see. Release 1.5 started at 45.42%. The anchors add 2,169 synthesized cells (26,577 against 24,408),
about 22,000 um2, so the base starts at 45.78% and the grade at 45.82%. Keeping 45.5% would need the die to grow
by about 0.6%, to 6.33 mm2, past the specification's 6.31 mm2, or nearly all of the new logic to go, which is
the mend itself. The item is listed in ``signoff/pending`` for both grades and stays open (commit 9eb3c7e, which
also carries this run's ``runs/signoff.csv``). Routed, the base is at 47.3% and the grade at 47.5%.

Figures
-------

==============================  ===============  ===============  ===============
figure                          base             ECO revision     grade
==============================  ===============  ===============  ===============
setup at ss (sign-off)          +1.180 ns        +1.180 ns        +1.089 ns
hold (sign-off)                 +0.095 ns        +0.095 ns        +0.078 ns
tree stage, clk_pix             3.208-3.458 ns   (base's)         3.447-3.679 ns
``check-clock-tree``            3.491 ns, 95 ps  3.491 ns, 94 ps  3.826 ns, 95 ps
synthesized cells               26,577           26,625           27,222
placed cells                    34,496           34,547           35,049
power on the workload           112.4 mW         112.4 mW         141.4 mW
static drop, worst rail         21.3 mV          21.3 mV          22.9 mV
==============================  ===============  ===============  ===============

Release 1.5 gave +1.135 and +0.651 ns of setup, 3.892 and 4.020 ns of latency at 98 and 68 ps, and 112.6 and
140.3 mW (run r47). The tree stage's skew is now 250 ps on the base and 232 ps on the grade, against 134 and
144 ps, and the routed balance step brings both to 95 ps. ``make clock-gates`` refused the new base at first:
the router had hung an antenna load on the net of the tagger's idle read port gate, which the report took for a
second clock load, and a copy of a copy of the labeler's gate on the grade counted as a gate of its own. The
report now passes such loads and names copies by their gate (commit f46d354); it is not a sign-off check.

Not run in this record: CI on the new commits, and the hash-mutant proofs that ``make signoff`` does not run.
