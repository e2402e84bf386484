r37: release 1.2
================

Release 1.2 is commit 1f545f3. We cloned it into an empty folder, with an empty build folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

which builds both revisions of the 80 MHz grade and the 100 MHz grade from the RTL to GDS and views, runs the
sign-off command with ``--release`` on ``signoff/seg.toml``, ``signoff/seg_eco.toml`` and
``signoff/seg100.toml``, runs the base's 37 project checks beside the grade's sign-off, and then the grade's 12.
The run took 3 h 17 min 29 s of wall time and at most 9.8 GB, and ended with exit status 0. Each sign-off
took 57 to 60 minutes, most of it in DRC. For
the first twenty minutes CI shared the machine, on a fresh clone of the same commit.

The three layouts are those of the runs before: the base's and the ECO revision's ``final.def`` are equal
byte for byte to release 1.1's (run r33), and the grade's to the adopted tree's of runs r35 and r36
(sha256 beginning e63eff1ba4d02a9f).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS seg100: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: no unlisted failure; open and listed in signoff/pending: check-clock-tree seg100/check-clock-tree

Of the base's 37 project checks 36 passed and of the grade's 12 checks 11 passed; the clock tree check of
each grade failed and is listed. All three configurations passed the release bars, and the record check passed on each against ``runs/signoff.csv``: the
base revisions against release 1.1's rows, and the grade against the rows that run r36 renewed on its adopted
tree. The verdict line of every check is in ``runs/excerpts/r37_signoff.txt``, and the timing and IR-drop
excerpts of the grade in ``r37_seg100.txt``. The base's and the ECO's excerpts equal r33's but for their
header line, and are not committed again.

Sign-off judges only its own items, so the project's rows in ``signoff/pending`` do not enter its verdict.
``make signoff`` reports the two that failed as OPEN with their listed reasons: the clock tree check of the
base (295 ps) and of the grade (166 ps), against the specification's 100 ps. So the release passed sign-off
but is not signed off in full.

Figures
-------

=====================================  =====================  =====================  =====================
figure                                 seg, 80 MHz            seg_eco, 80 MHz        seg100, 100 MHz
=====================================  =====================  =====================  =====================
setup, func, ss                        +1.135 ns              +0.621 ns              +0.881 ns
hold, worst (ff)                       +0.083 ns              +0.083 ns              +0.079 ns
setup, shift, ss (worst path of all)   +10.327 ns             +10.327 ns             +7.802 ns
half-cycle read from a macro, ss       +2.729 ns              +2.729 ns              +1.909 ns
macro input, ss                        +2.095 ns              +2.095 ns              +1.125 ns
hold into a macro, ff                  +0.154 ns              +0.154 ns              +0.154 ns
clock skew, sign-off's figure          157 ps                 158 ps                 150 ps
clock skew, ``check-clock-tree``       295 ps                 frozen tree            166 ps
port skew, clk_pix at ss               88 ps                  88 ps                  56 ps
synthesized cells                      22,857                 22,856                 23,494
placed cells                           30,185                 30,236                 29,976
power on the workload                  117.5 mW               117.5 mW               145.9 mW
IR drop, worst rail                    1.23%                  1.23%                  1.33%
=====================================  =====================  =====================  =====================

The grade's clock gates save about 10.7 mW of the standard cells' 32.0 mW on the workload of this run
(``make GRADE=seg100 clock-gates``).

Not run
-------

- The ECO revision of the grade, which the grade does not have.
- The project checks' self-tests on the grade's files; they run on the base's.
- Sign-off's mutant draw still lists the two survivors of release 1.1, and sign-off's RTL comparison still
  leaves the same registers to its random runs, as the README says.
