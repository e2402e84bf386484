r36: sign-off of the 100 MHz grade
==================================

The grade was signed off twice, first on the layout of run r34 (the release RTL with the grade's constraints
and the base's tree settings) and then on the same RTL with the tree of run r35.

Trial layout
------------

``signoff run signoff/seg100.toml -j 6`` from commit 7602303 passed every check but the record, since
``runs/signoff.csv`` had no row for the grade yet. The same run with ``--record`` gave SIGNOFF PASS and wrote
the grade's 19 rows (commit 0bc267f). Each whole run took 55 to 58 minutes, most of it in DRC. The grade's
project checks ran with ``make GRADE=seg100 TARGET`` on the same build: ``check-signoff-config``,
``check-floorplan``, ``check-scan-shift``, ``check-xprop``, ``check-views``, ``check-lef``, ``check-view-sdc``,
``chain-paths``, ``macro-paths`` and ``equivalence`` passed, and ``check-clock-tree`` failed at 198 ps.

Adopted tree
------------

Run r35's tree changes the grade's layout from the tree stage on. ``make GRADE=seg100 views`` from commit
94a7b49 rebuilt it in 5 min 30 s with 8 threads and wrote the same ``final.def`` as the two builds of run
r35 (sha256 beginning e63eff1ba4d02a9f). On that layout sign-off ran ``--only
drc,lvs,antenna,power,ir,routing,placement,size,slack,clocks,electrical`` (all passed, 53 minutes), and then
``--record --only size,placement,routing,power,slack,constrained,exceptions``, which renewed the rows of the
figures that the tree moves (commit 1f545f3). The project checks above passed again on it, and
``check-clock-tree`` failed at 166 ps. The bench, coverage, mutants, gate-level runs, equivalence, structure
and crossings depend only on the RTL and the synthesized netlist, which did not change. The release run of all
three configurations (run r37) signs the adopted layout off whole.

=================================  ===================  ===================  ======================
figure                             trial tree           adopted tree         seg, release 1.1 (r33)
=================================  ===================  ===================  ======================
setup at ss, functional            +0.804 ns            +0.881 ns            +1.135 ns
setup at tt / ff                   +2.560 / +2.979 ns   +2.680 / +3.032 ns   --
hold, worst (ff, both modes)       +0.082 ns            +0.079 ns            +0.083 ns
shift mode, setup at ss            +7.835 ns            +7.802 ns            +10.327 ns
clock skew (sign-off)              189 ps               150 ps               157 ps
clock skew (``check-clock-tree``)  198 ps               166 ps               295 ps
clock latency, mean at ss          3.469 ns             3.389 ns             3.664 ns
clock slew at tt                   114.0 ps             140.3 ps             --
port skew at ss (func / shift)     63 / 84 ps           33 / 56 ps           88 ps
half-cycle read / macro input      +1.562 / +1.007 ns   +1.909 / +1.125 ns   +2.729 / +2.095 ns
hold into a macro at ff            --                   +0.154 ns            +0.154 ns
chain paths, setup ss / hold ff    +36.677 / +0.126 ns  +35.922 / +0.080 ns  +36.611 / +0.113 ns
power on the workload              146.8 mW             145.9 mW             117.5 mW
of it in the macros                114.0 mW             114.0 mW             91.2 mW
IR drop VDD / VSS                  1.26% / 1.34%        1.26% / 1.33%        1.17% / 1.23%
placed cells                       30,116               29,976               30,185
utilization, routed                46.6%                46.6%                46.7%
DRC, LVS, antennas                 clean                clean                clean
=================================  ===================  ===================  ======================

The synthesized netlist has 23,494 cells in both. The bench's 16 runs pass at 10 ns, because the grade's
design file gives ``clk_pix`` a 10 ns period, which sign-off passes to every run; the workload kept its
3,584-cycle pitch with no refused beat, and the gate-level runs passed on both netlists from random starts.
Coverage is 99.2% of lines and 98.5% of branches, and the mutant draw caught 28 of 30 and all 20 in control
logic, as on the base. The power check found the workload's ``clk_pix`` at 10 ns and ``clk_reg`` at 25 ns.

The clock gates save about 11.2 mW of the standard cells' 32.8 mW on the workload of the trial layout
(``make GRADE=seg100 clock-gates``), against 9.0 of 26.3 mW at 80 MHz (run r33).

Not run: the ECO revision, which the grade does not have, the self-tests of the project checks on the
grade's files (they run on the base's), and a whole sign-off of the adopted layout before run r37.
