r42 and r43: release 1.4
========================

Release 1.4 is commit bb5068b. We cloned it into an empty folder, with an empty build folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

which builds both revisions of the 80 MHz grade and the 100 MHz grade from the RTL to GDS and views, runs the
sign-off command with ``--release`` on ``signoff/seg.toml``, ``signoff/seg_eco.toml`` and
``signoff/seg100.toml``, runs the base's 38 project checks beside the grade's sign-off, and then the grade's 12.
The run took 1 h 41 min 44 s of wall time and at most 9.7 GB, and ended with exit status 0. All three
configurations passed the release bars and the record check against ``runs/signoff.csv``, whose rows run r41
renewed with ``--record`` on layouts that this run rebuilt byte for byte (the final DEFs of the base and the
grade have the same sha256 as run r41's, beginning a7edf43b5e5ce506 and a5b44f4528fc7c5c).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS seg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS seg100: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: no check failed

Every project check passed, 38 of the base's (``check-eco-clock-tree`` is new) and 12 of the grade's, so
nothing is open. The verdict line of every check is in ``runs/excerpts/r42_signoff.txt``, and the timing and
IR-drop excerpts of the three layouts in ``r42_seg.txt``, ``r42_seg_eco.txt`` and ``r42_seg100.txt``.

Sign-off's ``lock`` check found no locked limits beside r42's clone and compared nothing (N/A), where run r40's
clone had them beside it. Run r43 repeated the same command on another clean clone of bb5068b with the locked
limits beside it, in 1 h 17 min 27 s and at most 9.7 GB, with exit status 0:

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seg100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: no check failed

The lock passed in all three configurations, every project check passed again, the three final DEFs (base,
ECO revision and grade) had the same sha256 as r42's, and every figure of the three sign-off reports was
equal to r42's. Its verdict lines are in ``runs/excerpts/r43_signoff.txt``.

Release 1.3 still builds from its own commit: ``make GRADE=seg100 THREADS=4 final`` on a clean clone of a2033f6,
beside this run, gave the grade's final DEF of run r40 byte for byte (sha256 beginning 079a0a8721cd45d2).

Before and after
----------------

===================================  =============  =============  =============  =============
figure                               seg, r40       seg, r42       seg100, r40    seg100, r42
===================================  =============  =============  =============  =============
skew by ``check-clock-tree``         165 ps         81 ps          133 ps         69 ps
latest sink (check)                  4.045 ns       3.993 ns       4.388 ns       4.333 ns
widest clock group (check)           165 ps         79 ps          110 ps         63 ps
sign-off clock skew                  155 ps         101 ps         123 ps         69 ps
sign-off mean latency                3.783 ns       3.769 ns       4.114 ns       4.089 ns
sign-off port skew                   61 ps          42 ps          54 ps          28 ps
clock slew at tt                     115 ps         116 ps         122 ps         122 ps
clock network power                  9.63 mW        9.54 mW        11.08 mW       11.12 mW
block power                          111.6 mW       111.5 mW       138.4 mW       138.4 mW
setup at ss                          +1.260 ns      +1.591 ns      +0.620 ns      +0.646 ns
hold, worst corner                   +0.090 ns      +0.092 ns      +0.093 ns      +0.094 ns
===================================  =============  =============  =============  =============

The ECO revision keeps the base's tree (81 ps by ``check-eco-clock-tree``; the change adds no flip-flop) and
went from +0.531 to +0.931 ns of setup, with 56 cells added, 4 removed and none moved. The base's worst setup
path is again release 1.2's (``u_stats.s2_hit3`` to ``u_stats.child_hash[14]``), since the tree's latest
sinks came earlier; the grade's is still the ``m_rec_tready`` input. Against run r40 the macro and scan chain
paths moved as follows:

- base: half-cycle read +2.814 to +2.869 ns, macro input +2.254 to +2.576 ns, hold into a macro at ff +0.167
  to +0.168 ns, worst chain path +35.793 to +35.783 ns of setup at ss and +0.094 to +0.100 ns of hold at ff;
- grade: half-cycle read +1.741 to +1.721 ns (``u_stats/u_stat_ram2`` port 1 in both), macro input +1.168 to
  +1.149 ns (``u_labeler.slot_state`` to the equivalence RAM's port 1 address), hold into a macro at ff
  +0.145 ns in both, worst chain path +35.994 to +35.969 ns of setup at ss and +0.093 to +0.100 ns of hold at
  ff.

The four losses, 10 to 25 ps, are on paths with the same end points as before and lie within the clock
moves of the balance step at those ends (the two RAM ports and their registers, and the chains' last
flip-flops before the ``scan_out`` ports); the clock arrivals on these paths were not compared one by one.
Each keeps more than 1.1 ns.

Sign-off's own skew figure went the other way from the project's on the base (101 ps where the clock check
reads 81 ps). It counts registers only and carries no limit in sign-off; which pins set it was not traced.

Not run
-------

- The lock was not compared inside r42; r43 compared it (above).
- No picture of the clock tree alone was made; the layout pictures in ``runs/pictures`` are this run's.
