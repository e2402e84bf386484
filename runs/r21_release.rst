r21: release 1.0
================

Release 1.0 is commit f0dd98b. We cloned it into an empty folder, with an empty build folder, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8

which builds both revisions from the RTL to GDS and views, runs the sign-off command with ``--release`` on
``signoff/seg.toml`` and ``signoff/seg_eco.toml``, and then the twenty project checks. The layout steps ran on
8 threads and each sign-off with 8 jobs. The run took 79 min 34 s of wall time, of which the sign-off of the
base took about 31 minutes and that of the ECO about 34, most of each in DRC (1,854 and 2,024 s).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: no check failed

Both revisions passed the release bars, with nothing open and ``signoff/pending`` empty. The record check
passed on both against the figures that run r20 recorded (21 of 21 items each). All twenty project checks
passed, among them the ECO's equivalence job, which r20 had failed, and the electrical check of the ECO,
which r20 had failed on one net.

Figures
-------

================================  =====================  =====================
figure                            base                   ECO
================================  =====================  =====================
setup, func, ss                   +1.854 ns              +1.407 ns
hold, worst (ff)                  +0.078 ns              +0.078 ns
setup, shift, ss                  +10.153 ns             +10.153 ns
clk_pix mean at port registers    3.598 ns ss, 1.361 ff  same tree
port skew, clk_pix at ss          148 ps                 148 ps
clock skew (sign-off's figure)    317 ps                 317 ps
synthesized cells                 22,695                 22,746 (reference)
placed cells                      29,568                 29,620
utilization, routed               46.7%                  46.7%
ECO cells added / removed / moved --                     57 / 5 / 0
IR drop, VDD / VSS                1.17% / 1.23%          1.17% / 1.23%
power, workload                   117.2 mW               117.2 mW
DRC, LVS, antennas                clean                  clean
coverage, lines / branches        99.24% / 98.51%        same bench
mutants, all / control            28 of 30 / 20 of 20    same bench
================================  =====================  =====================

The base figures equal those of run r20, from the same commit's flow, and the ECO's differ from r20 by the
slew buffer. The macro paths of run r20 hold for this layout. The clock tree report of the base gives the
``clk_pix`` sinks 3.885 to 4.057 ns at ss, 172 ps apart, against targets of 4.5 ns and 200 ps. The timing
and IR-drop excerpts of both revisions are ``runs/excerpts/r21_seg.txt`` and ``r21_seg_eco.txt``, and the
verdict lines of every check are in ``runs/excerpts/r21_signoff.txt``. The layout pictures in
``runs/pictures/`` come from this run's build.

What the release holds
----------------------

- RTL, testbench, reference model and cases of the base revision, and the ECO's patches.
- Constraints of both modes, the layout flow, the ECO script and its net search.
- The sign-off configurations of both revisions and the locked limits.
- The hand-off sets, which ``make views`` and ``make eco`` rebuild: GDS, LEF, slow and fast Liberty, netlist,
  slow and fast SPEF, resolved SDC of each mode and the pin order.

Not run
-------

CI ran ``make ci`` on a fresh clone of the same commit with an empty HOME, which passed in 7 min 22 s on 4
threads. Nothing else was left out of this run.
