r36: sign-off of the 100 MHz grade
==================================

The layout of run r34, the release RTL with the grade's constraints and the base's tree settings, was signed
off in full with ``signoff run signoff/seg100.toml -j 6`` from commit 7602303. Every check passed but the
record, since ``runs/signoff.csv`` had no row for the grade yet. The run was then repeated with ``--record``
(``SIGNOFF PASS``), which wrote the grade's rows into ``runs/signoff.csv``. Each whole run took 58 minutes,
most of it in DRC. The grade's project checks ran with ``make GRADE=seg100 TARGET`` on the same build.

Figures
-------

==============================  =====================  =====================
figure                          seg100 (10 ns)         seg, release 1.1 (r33)
==============================  =====================  =====================
setup at ss, functional         +0.804 ns              +1.135 ns
setup at tt and ff              +2.560 / +2.979 ns     --
hold, worst (ff, both modes)    +0.082 ns              +0.083 ns
shift mode, setup at ss         +7.835 ns              +10.327 ns
clock skew (sign-off)           189 ps                 157 ps
clock latency, mean at ss       3.469 ns               3.664 ns
port skew, clk_pix at ss        63 ps (func), 84 ps    88 ps
macro pulse width at ss         +3.906 ns              --
power on the workload           146.8 mW               117.5 mW
of it in the macros             114.0 mW               91.2 mW
IR drop VDD / VSS               1.26% / 1.34%          1.17% / 1.23%
synthesized cells               23,494                 22,857
placed cells                    30,116                 30,185
utilization, routed             46.6%                  46.7%
wire length                     1,722 mm               --
DRC, LVS, antennas              clean                  clean
bench                           16 runs pass at 10 ns  16 runs at 12.5 ns
coverage, lines / branches      99.2% / 98.5%          99.2% / 98.5%
mutants, all / control          93.3% / 100%           --
==============================  =====================  =====================

The bench runs at 10 ns because the grade's design file gives ``clk_pix`` a 10 ns period, which sign-off passes
to every run. The workload kept its 3,584-cycle line pitch with no refused beat, and the gate-level runs passed
on both netlists. The power check found the workload's ``clk_pix`` at 10 ns and ``clk_reg`` at 25 ns, as the
functional mode signs them off.

Project checks
--------------

``make GRADE=seg100`` with ``check-signoff-config``, ``check-floorplan``, ``check-scan-shift``, ``check-xprop``,
``check-views``, ``check-lef``, ``check-view-sdc``, ``chain-paths``, ``macro-paths`` and ``equivalence`` passed.
The views agreed with sign-off's port timing within 14 ps over 1,027 port checks. The chain paths are
+36.677 ns setup at ss and +0.126 ns hold at ff. The equivalence job proved the routed netlist equal to the
synthesized one register by register, with the tree's four copies of the resolver's clock gate allowed.

``check-clock-tree`` fails: 198 ps of skew by the project's measure, against 100 ps, with a latency of 3.762 ns
against 4.5 ns. Run r35 records the attempts on the grade's tree. The item is listed in ``signoff/pending`` as
``seg100/check-clock-tree``.

The clock gates save about 11.2 mW of the standard cells' 32.8 mW on the workload (``make GRADE=seg100
clock-gates``), against 9.0 of 26.3 mW at 80 MHz.

Not run: the ECO revision, which the grade does not have, and the self-tests of the project checks on the
grade's files, which run on the base's.
