r40: release 1.3 (and r39, the release run before it)
=====================================================

Release 1.3 is commit a2033f6. We cloned it into an empty folder, with an empty build folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

which builds both revisions of the 80 MHz grade and the 100 MHz grade from the RTL to GDS and views, runs the
sign-off command with ``--release`` on ``signoff/seg.toml``, ``signoff/seg_eco.toml`` and
``signoff/seg100.toml``, runs the base's 37 project checks beside the grade's sign-off, and then the grade's 12.
The run took 2 h 13 min 0 s of wall time and at most 9.7 GB, and ended with exit status 0: 14 minutes to
build the three layouts and their views (for the first ten minutes beside a rebuild of release 1.2's grade,
below), then 36 to 38 minutes for each sign-off. All three configurations passed the release bars and the
record check against ``runs/signoff.csv``, whose rows run r38 renewed on these layouts.

Run r39, the same command on a clean clone of 8eebcd1, took 1 h 58 min 47 s of wall time and at most 9.7 GB
and ended with exit status 2 (``runs/excerpts/r39_signoff.txt``):

- the ECO revision failed sign-off's ``frozen`` check. Its ``except`` list still named release 1.2's five
  removed cells, while on release 1.3's base the ECO removes four others (``_25587_``, ``_26172_``,
  ``_26181_``, ``remap8344``). The project's ``check-signoff-config`` failed on the same lines. Run r38 had
  checked the ECO revision with ``--only`` groups that do not include ``frozen``. Commit 7c8cc6b writes the
  list with ``make signoff-config``;
- ``check-equivalence-selftest`` failed, although the proof failed on all four broken netlists as it should:
  for the extra flop it named the copy (``extra_copy``) as the register without a partner, where the test
  looked for the original's name. Commit a2033f6 accepts either (``tools/tools.mk``).

Every other check of r39 passed or was listed, and its layouts are those of r40.

Release 1.2 still builds from its own commit: ``make GRADE=seg100 THREADS=8 final`` on a clean clone of
1f545f3, beside this run, gave the grade's final DEF of run r37 byte for byte (sha256 beginning
e63eff1ba4d02a9f). Its base and ECO revision were not rebuilt this time. A run of r40's commit
7c8cc6b was started and stopped in its first sign-off once the second failure was known.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seg100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: no unlisted failure; open and listed in signoff/pending: check-clock-tree seg100/check-clock-tree

Of the base's 37 project checks 36 passed, and of the grade's 12 checks 11 passed; the clock tree check of
each grade failed and is listed.

The verdict line of every check is in ``runs/excerpts/r40_signoff.txt``, and the timing and IR-drop excerpts
of the three layouts in ``r40_seg.txt``, ``r40_seg_eco.txt`` and ``r40_seg100.txt``.

Sign-off judges only its own items, so the project's rows in ``signoff/pending`` do not enter its verdict.
``make signoff`` reports the two listed failures as OPEN with their reasons: the clock tree check of the base
(165 ps) and of the grade (133 ps), against the specification's 100 ps. So the release passes sign-off but
is not signed off in full.

Figures
-------

The layouts are those of run r38: the final DEFs begin d0441a0a22531c01 (base) and 079a0a8721cd45d2
(grade), as in r38's working build, and the ECO revision's 7975c2fddd83ca86. Run r39's three layouts, sign-off
figures, macro and chain paths and clock check were the same.

=====================================  =====================  =====================  =====================
figure                                 seg, 80 MHz            seg_eco, 80 MHz        seg100, 100 MHz
=====================================  =====================  =====================  =====================
setup, func, ss                        +1.260 ns              +0.531 ns              +0.620 ns
hold, worst (ff)                       +0.090 ns              +0.090 ns              +0.093 ns
setup, shift, ss (worst path of all)   +10.335 ns             +10.335 ns             +7.834 ns
scan chain paths, setup ss / hold ff   +35.793 / +0.094 ns    +35.793 / +0.094 ns    +35.994 / +0.093 ns
half-cycle read from a macro, ss       +2.814 ns              +2.814 ns              +1.741 ns
macro input, ss                        +2.254 ns              +2.254 ns              +1.168 ns
hold into a macro, ff                  +0.167 ns              +0.167 ns              +0.145 ns
clock skew, ``check-clock-tree``       165 ps                 frozen tree            133 ps
latest clock arrival (check)           4.045 ns               frozen tree            4.388 ns
clock skew, sign-off's figure          155 ps                 156 ps                 123 ps
clock slew at tt (sign-off)            115 ps                 115 ps                 122 ps
port skew, clk_pix at ss               61 ps                  61 ps                  54 ps
synthesized cells                      22,964                 22,797                 23,222
placed cells                           29,838                 29,890                 30,323
utilization, routed                    46.6%                  46.6%                  46.7%
power on the workload                  111.6 mW               111.6 mW               138.4 mW
of it in the macros / clock network    85.2 / 9.6 mW          85.2 / 9.6 mW          106.5 / 11.1 mW
IR drop, VDD / VSS                     1.13% / 1.16%          1.13% / 1.16%          1.22% / 1.23%
=====================================  =====================  =====================  =====================

The macro paths and chain paths are the project's ``make macro-paths`` and ``make chain-paths`` of the
release run, which read both revisions of the base grade; the ECO revision's equal the base's. The ECO adds 56 cells, removes 4 and moves
none. Against release 1.2 (run r37) the base's setup gained 0.125 ns and its clock check went from 295 to 165
ps; the grade's setup lost 0.261 ns, which run r38 traces to the ``m_rec_tready`` input path, whose budget
counts from the mean clock arrival while its register captures on an early one.

Clock gates (``make clock-gates`` and ``make GRADE=seg100 clock-gates`` on this run's sign-off folders, after
commit 8188032, which lists the idle read ports' gates apart): 2,682 ``clk_pix`` flip-flops behind the unit
gates, saving about 8.98 mW of the standard cells' 26.38 mW at 80 MHz and 10.86 mW of 31.93 mW at 100 MHz on
the workload. The plan's table gives them by gate.

Where the skew lies
-------------------

``make clock-leaves`` (commit 5a8dc75) reads the routed tree as the clock check does and lists the late
arrivals by clock group and by leaf, and what the balance step's cells would move on the earliest leaves.
Run on the release layouts in the working build (their final DEFs equal the release's):

.. code-block:: text

   seg100  group                               sinks  latest  earliest  span (ps below the latest sink)
           free                                 3095      23       133   110
           u_tagger.u_clock_gate.u_cell          518      10       103    92
           clone_1_u_labeler_u_gate_u_cell       618       0        74    74
           (every other group spans 63 ps or less)
   seg     free                                 3095       3       140   137
           u_stats.u_clock_gate.u_cell           862       0       165   165
           u_labeler.u_gate.u_cell               942      31       107    76
           (every other group spans 67 ps or less)

So no move of whole gated groups closes either grade: on the grade the free tree alone spans 110 ps, and on
the base the statistics' tree, which the builder left as one gate without copies, spans 165 ps and holds both
the earliest and the latest sink. Inside a leaf the sinks lie within 14 ps of each other.

On the grade 148 leaves with 1,297 sinks lie more than 100 ps below the latest sink, and need 10 to 45 ps
each. The steps that the balance step could take on the five earliest (mean change at the leaf's own sinks):

.. code-block:: text

   clkbuf_leaf_25 (clkbuf_16, 6 sinks)  leaf to clkbuf_8 +26 ps (its siblings -7 ps), to clkbuf_4 +103 ps
   clkbuf_leaf_78 (clkbuf_4, 8 sinks)   leaf to clkbuf_2 -7 ps, to clkbuf_1 +106 ps (slew over the tree's worst)
   their parent (clkbuf_16, 24 leaves)  to clkbuf_8 +202 to +218 ps
   a clkbuf_1 or clkbuf_2 ahead of a leaf  +109 to +238 ps (estimate, the new net unextracted)

The cells come in steps far coarser than the correction that the early leaves need, and a smaller leaf
moves its early siblings earlier through the parent's load, so the step's cost rises: this is why it left
the early free branch where it was, which run r38 had not traced. A finer move would change the leaves'
loads (which registers each leaf drives) or add wire, neither of which the balance step does.

Not run
-------

- The ECO revision of the grade, which the grade does not have.
- The project checks' self-tests on the grade's files; they run on the base's.
- No new tree was built from the trace above; the release keeps run r38's trees.
- Sign-off's mutant draw still lists the two survivors of release 1.1, and sign-off's RTL comparison still
  leaves the same registers to its random runs, as the README says.
