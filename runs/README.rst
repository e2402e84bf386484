Runs
====

The runs up to r14, r21, r31, r33, r37, r39, r40, r42, r43, r46, r47, r49, r52 and r54 were made from a clean build folder, and r15 to r20, r22 to r30, r35, r38, r41, r44, r45 and r51 in a
working build folder, each with the make targets named in its record. Timing is at the slow corner (ss, 1.60 V, 100 C) in the functional mode, with 5%
OCV and 0.4 ns setup uncertainty. Hold is the worst over the slow and fast corners once
both are loaded (clock tree onwards). The SRAM macros have a typical view only, so every
slack through them carries a derate and is an estimate: 10% each way up to r15, and from r16 on the factors
taken from the kit's cells (2.24 late, 0.55 early on delays, 2.65 on setup checks). Placement slacks use ideal
clocks and estimated wires; routed slacks use the kit's nominal extraction rules, not the
sign-off extraction, except r05, r08, r09, r12, r13, r14, r16, r17, r19 to r22, r24, r26 to r31, r33, r35 to r43, r45 to r47, r49, r51, r52 and r54, which give
sign-off's own figures (worst setup at ss, hold at worst over both modes and all corners). Setup into the
macros was timed without uncertainty in the sign-off timer up to r21 (run r22); the worst setup path of those
runs did not end at a macro. Run r25's figures are plain OpenROAD's after its clock tree. From r34 on, rows marked seg100 are the
100 MHz grade, timed at 10 ns.

Overflow is the global router's final overflow, DRC the detailed router's violation count
and area the standard-cell and macro area over the core.

========  ==========  ==============  ========  ========  =========  ========  =====  ==========================
Run       RTL         Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area
========  ==========  ==============  ========  ========  =========  ========  =====  ==========================
r01       26a5de9     synthesis       --        --        --         --        --     21,471 cells, 2.707 mm2
r02       26a5de9     GDS and views   +0.957    0         +0.104     0         0      2.848 mm2 placed, 46%
r03       113c549     placement       +0.615    0         --         --        --     45.0% at start
r04       8a5f8f4     GDS and views   +1.056    0         +0.101     0         0      2.852 mm2 placed, 46%
r05       8a5f8f4     sign-off slack  +1.381    0         +0.037     0         0      29,144 cells routed
r06       113c549     model check     --        --        --         --        --     --
r07       113c549     function        --        --        --         --        --     --
r08       8a5f8f4     whole sign-off  -2.480    --        -0.131     0         0      46.6%, 32,373 cells
r09       8a5f8f4     make signoff    +1.103    0         +0.080     0         0      46.4%, 29,173 cells
r10       8a5f8f4     make signoff    +1.103    0         +0.080     0         0      46.4%, 29,173 cells
r11       271b583     function        --        --        --         --        --     --
r12       8d16425     sign-off slack  +1.340    0         +0.080     0         0      46.8%, 22,842 cells synth
r13       8d16425     ECO, sign-off   +0.941    0         +0.080     0         0      55 cells added, 0 moved
r14       8d16425     make signoff    +1.340    0         +0.080     0         0      46.4%, 30,262 cells (base)
r14 ECO   8d16425     make signoff    +0.941    0         +0.080     0         0      46.4%, 30,311 cells
r15       513eed8     equivalence     --        --        --         --        --     22,698 cells synth
r16       8d16425     sign-off slack  +1.340    0         +0.080     0         0      r14 layout, new derates
r17       513eed8     sign-off slack  +1.854    0         +0.078     0         0      clk_pix skew 172 ps
r18       513eed8     function        --        --        --         --        --     --
r19       513eed8     sign-off slack  +1.772    0         +0.054     0         0      views of both revisions
r20       513eed8     make signoff    +1.854    0         +0.078     0         0      46.7%, 29,568 cells (base)
r20 ECO   513eed8     make signoff    +1.409    0         +0.078     0         0      slew 0.764 ns (failed)
r21       513eed8     release         +1.854    0         +0.078     0         0      46.7%, 29,568 cells (base)
r21 ECO   513eed8     release         +1.407    0         +0.078     0         0      57 added, 5 removed, 0 moved
r22       513eed8     sign-off slack  +1.854    0         +0.078     0         0      r21 layout, macros -0.4 ns
r23       513eed8     equivalence     --        --        --         --        --     paired layout step
r24       513eed8     sign-off slack  +1.570    0         +0.090     0         0      47.0%, 30,227 cells (base)
r24 ECO   513eed8     sign-off slack  +1.471    0         +0.090     0         0      56 added, 5 removed, 0 moved
r25       513eed8     clock tree      -0.500    -5.996    +0.078     --        --     plain OpenROAD, skew 1,923 ps
r26       513eed8     sign-off slack  +1.854    0         +0.078     0         0      typical and shift views
r27       513eed8     function        --        --        --         --        --     --
r28       513eed8     sign-off slack  +2.062    0         +0.074     0         0      30,102 cells, skew 170 ps
r29       513eed8     checks          --        --        --         --        --     --
r30       513eed8     make signoff    +1.135    0         +0.083     0         0      46.7%, 30,185 cells (base)
r30 ECO   513eed8     make signoff    +0.621    0         +0.083     0         0      56 added, 5 removed, 0 moved
r31       513eed8     release, base   +1.135    0         +0.083     0         0      stopped in the ECO's DRC
r32       513eed8     mutant proof    --        --        --         --        --     hash-hold mutant equal at pins
r33       513eed8     release         +1.135    0         +0.083     0         0      46.7%, 30,185 cells (base)
r33 ECO   513eed8     release         +0.621    0         +0.083     0         0      56 added, 5 removed, 0 moved
r34       513eed8     GDS, seg100     +0.693    0         +0.088     0         0      46.8% placed, 23,503 cells synth
r35       513eed8     sign-off slack  +0.881    0         +0.079     0         0      seg100, skew 150 ps
r36       513eed8     whole sign-off  +0.804    0         +0.082     0         0      seg100 trial tree, 30,116 cells
r36 tree  513eed8     sign-off, DRC   +0.881    0         +0.079     0         0      seg100 adopted tree, 29,976 cells
r37       513eed8     release         +1.135    0         +0.083     0         0      46.7%, 30,185 cells (base)
r37 ECO   513eed8     release         +0.621    0         +0.083     0         0      56 added, 5 removed, 0 moved
r37       513eed8     seg100 release  +0.881    0         +0.079     0         0      46.6%, 29,976 cells
r38       8230b8f     sign-off slack  +1.260    0         +0.090     0         0      base, skew 165 ps by check
r38       8230b8f     sign-off slack  +0.620    0         +0.093     0         0      seg100, skew 133 ps by check
r39       8eebcd1     release         +1.260    0         +0.090     0         0      ECO frozen check failed
r40       a2033f6     release         +1.260    0         +0.090     0         0      46.6%, 29,838 cells (base)
r40 ECO   a2033f6     release         +0.531    0         +0.090     0         0      56 added, 4 removed, 0 moved
r40       a2033f6     seg100 release  +0.620    0         +0.093     0         0      46.7%, 30,323 cells
r41       a2033f6     sign-off slack  +1.591    0         +0.092     0         0      base, skew 81 ps by check
r41       a2033f6     sign-off slack  +0.646    0         +0.094     0         0      seg100, skew 69 ps by check
r42       bb5068b     release         +1.591    0         +0.092     0         0      46.6%, 29,848 cells (base)
r42 ECO   bb5068b     release         +0.931    0         +0.092     0         0      56 added, 4 removed, 0 moved
r42       bb5068b     seg100 release  +0.646    0         +0.094     0         0      46.7%, 30,323 cells
r43       bb5068b     release         +1.591    0         +0.092     0         0      r42 again, lock compared
r44       91196eb     RTL benches     --        --        --         --        --     four RTL faults mended
r45       889cb3d     sign-off slack  +1.135    0         +0.089     0         0      base, skew 98 ps by check
r45 ECO   889cb3d     sign-off slack  +1.135    0         +0.089     0         0      55 added, 5 removed, 0 moved
r45       889cb3d     sign-off slack  +0.651    0         +0.090     0         0      seg100, skew 68 ps by check
r46       1779ec9     release         +1.135    0         +0.089     0         0      two self-tests failed
r47       ef954ae     release         +1.135    0         +0.089     0         0      46.9%, 31,201 cells (base)
r47 ECO   ef954ae     release         +1.135    0         +0.089     0         0      55 added, 5 removed, 0 moved
r47       ef954ae     seg100 release  +0.651    0         +0.090     0         0      47.0%, 32,120 cells
r48       ef954ae     RTL benches     --        --        --         --        --     teeth hold line 8
r50       73d70eb     RTL benches     --        --        --         --        --     anchored searches
r51       8f6a747     make signoff    +1.180    0         +0.095     0         0      47.3%, 34,496 cells (base)
r51 ECO   8f6a747     make signoff    +1.180    0         +0.095     0         0      55 added, 4 removed, 0 moved
r51       8f6a747     seg100 signoff  +1.089    0         +0.078     0         0      47.5%, 35,049 cells
r52       9eb3c7e     release         +1.180    0         +0.095     0         0      47.3%, 34,496 cells (base)
r52 ECO   9eb3c7e     release         +1.180    0         +0.095     0         0      55 added, 4 removed, 0 moved
r52       9eb3c7e     seg100 release  +1.089    0         +0.078     0         0      47.5%, 35,049 cells
r53       0f99d47     RTL benches     --        --        --         --        --     throughput margin, 63 cycles
r54       7c4b60d     release         +1.180    0         +0.095     0         0      47.3%, 34,496 cells (base)
r54 ECO   7c4b60d     release         +1.180    0         +0.095     0         0      55 added, 4 removed, 0 moved
r54       7c4b60d     seg100 release  +1.089    0         +0.078     0         0      47.5%, 35,049 cells
========  ==========  ==============  ========  ========  =========  ========  =====  ==========================

Records
-------

- ``r01_first_synthesis.rst``: first cell count of the full RTL.
- ``r02_first_pass.rst``: first pass to GDS, and the fill that broke the placement check.
- ``r03_equivalence.rst``: the equivalence job that found no answer, and the two-step proof.
- ``r04_ci_flow.rst``: the CI flow from a clean build, and the full pass that followed.
- ``r05_signoff_timing.rst``: sign-off timing of the routed design, and hold in the shift
  mode.
- ``r06_share_sampling.rst``: the statistics' sampling rule against periodic screens, and the hash that
  replaced it.
- ``r07_function_checks.rst``: bench, coverage and mutants of the integrated RTL, and the cases that answered
  the survivors.
- ``r08_first_signoff.rst``: the first whole sign-off of the routed design; its WNS is the shift mode's reset
  recovery, with the functional mode at +1.277 ns.
- ``r09_signoff_closure.rst``: the slew repair with a margin for the sign-off extraction, and the first
  ``make signoff`` from a fresh clone, which gave SIGNOFF PASS with every project check passing.
- ``r10_final_signoff.rst``: ``make signoff`` at the final bench, SIGNOFF PASS with every project check.
- ``r11_review_cases.rst``: the six cases of the second plan review, and the merge rounding that C4 asked for.
- ``r12_base_after_review.rst``: the base revision with the merge rounding, and the core held to the frozen
  outline.
- ``r13_eco.rst``: the ECO revision on the routed base, the forms of its height test, and its equivalence.
- ``r14_both_revisions.rst``: ``make signoff`` of both revisions from a clean clone, SIGNOFF PASS on each with
  every project check.
- ``r15_inrange_reads.rst``: the three reads past an array's end made in range, and the equivalence job held
  to a strict proof.
- ``r16_macro_derates.rst``: the SRAM macros' derates from the kit's cells, and the macro paths before and
  after.
- ``r17_clock_tree.rst``: four clock trees from one placement, two designed trunks among them, and the gate
  copies that were adopted.
- ``r18_bench_checks.rst``: the labeler's clock-gate check, the two survivors that no test reaches, and the
  scan protocol in the scan shift.
- ``r19_views.rst``: hand-off views of both revisions from the sign-off extraction, and their checks.
- ``r20_after_closure_review.rst``: ``make signoff`` after the closure review, SIGNOFF PASS on the base, the
  ECO's slew miss and its fix.
- ``r21_release.rst``: release 1.0, ``make signoff`` with ``--release`` from a clean clone of f0dd98b, SIGNOFF
  PASS on both revisions with every project check.
- ``r22_macro_pin_uncertainty.rst``: the setup uncertainty that the hold-only pin value had removed at the
  macro clock pins, and the macro captures before and after.
- ``r23_paired_equivalence.rst``: registers paired one to one again in the layout proof, and the hash-hold
  mutant, which the equivalence tool finds different at the statistics RAMs' write-data pins.
- ``r24_register_pairing.rst``: the labeler's duplicate flags paired in order by the array naming, and the ECO
  compared with its patched RTL's own synthesis.
- ``r25_portability.rst``: the place-and-route tool's own options moved to ``tools/``, and the layout scripts
  under plain OpenROAD from the floorplan through the clock tree.
- ``r26_handoff_views.rst``: typical and shift-mode views, sign-off's full reports in the hand-off set, and the
  measured supply current.
- ``r27_records_high_bits.rst``: the ``RECORDS`` bits 27:24 survivor, the preset that sign-off refused, and the
  register file's own bench that catches it.
- ``r28_clock_skew.rst``: what the two skew figures count, the release tree's 317 ps traced to wire estimates,
  and the tree balanced on the sign-off deck.
- ``r29_supply_and_chains.rst``: the ECO's supply shapes against the base, the density picture, and the scan
  chain paths of both revisions.
- ``r30_record.rst``: ``make signoff`` with ``--record`` after the hand-off review's fixes, SIGNOFF PASS on both
  revisions, and the equivalence self-test that a layout without a gate copy broke.
- ``r32_hash_mutant_equal.rst``: the hash-hold mutant proved equal to the design at every output and RAM pin
  with idle write data masked, by a miter in the open tools, where the equivalence tool gave no answer.
- ``r33_release.rst``: release 1.1, ``make signoff`` with ``--release`` from a clean clone of 0388908, SIGNOFF
  PASS on both revisions with every project check, the clock skew still missed; run r31, the release run of
  3d22b97 that was stopped, is in the same record.
- ``r34_seg100_trial.rst``: the release RTL built at 10 ns for the 100 MHz grade, the worst path of every unit
  at placement, and the decision to keep the RTL unchanged.
- ``r35_seg100_clock_tree.rst``: the 100 MHz grade's routed clk_pix tree traced to wire estimates that differ
  by kind of net, three trees against that cause, and the adopted tree on an older extraction engine's
  estimates with its routed cells resized on the sign-off extraction; the 100 ps target still missed.
- ``r36_seg100_signoff.rst``: the 100 MHz grade signed off on its trial tree with ``--record``, and its
  adopted tree checked and recorded before the release run.
- ``r37_release.rst``: release 1.2, ``make signoff`` with ``--release`` from a clean clone of 1f545f3, SIGNOFF
  PASS on both revisions of the 80 MHz grade and on the 100 MHz grade, the clock tree checks of both grades
  open and listed.
- ``r38_clock_distribution.rst``: release 1.3's clock distribution: the idle read ports clocked only in reset,
  a trunk of equal arms with padded group drivers and other candidates against the builder's one tree on the
  grade's placement, the stronger balance step, and the adopted tree of both grades, 165 and 133 ps.
- ``r40_release.rst``: release 1.3, ``make signoff`` with ``--release`` from a clean clone of a2033f6, SIGNOFF
  PASS on all three configurations, the clock tree checks of both grades open and listed;
  run r39, the release run of 8eebcd1 that failed on two stale expectations; and where the skew of both
  routed trees lies by clock group and leaf (``make clock-leaves``).
- ``r41_clock_leaves.rst``: the routed balance step of release 1.4, region copies of the statistics' gate, two
  rounds of sizes toward a lowered window and registers moved between leaves, with the candidates that were
  dropped.
- ``r42_release.rst``: release 1.4, ``make signoff`` with ``--release`` from a clean clone of bb5068b, SIGNOFF
  PASS on all three configurations with every project check passing, and the clock figures before and after;
  run r43, the same run with the locked limits compared.
- ``r44_rtl_faults.rst``: four RTL faults of release 1.4 (a held page start on a later bundle, the reset
  crossing of the commit and status loads, the labeler's search steps and free-label stalls, the late last cell
  row of an odd page), each with its test before and after.
- ``r45_layout_new_rtl.rst``: the new RTL through the layout flow, the base's tree over its latency with the
  statistics' gate copied by column, and the reset port left on a flip-flop by the tree stage's repair.
- ``r46_release.rst``: release 1.5, run r46 with two self-tests failing on expectations of release 1.4, and
  run r47, the release run of ef954ae, SIGNOFF PASS on all three configurations with every project check
  passing.
- ``r48_search_teeth.rst``: a chain built in a cell row and met again under 8, 32 and 130 teeth holds line 8
  978, 6,510 and 23,121 cycles on release 1.5's labeler; the case and its bench are a listed miss.
- ``r49_release.rst``: the release run of release 1.5's documents on a new machine, with the same layouts and
  figures as run r47; the integration notes' figures and the plan's clock-gate table from it.
- ``r50_anchored_searches.rst``: the anchored root searches on the benches, the teeth and worst-search pages
  before and after, the longest wait of a cell row, both self-test mutants and the search check.
- ``r51_layout_anchors.rst``: the anchored searches through the flow of both grades and the ECO, the array
  naming that sign-off's register comparison could not pair, and the starting utilization over its tolerance
  in the fixed outline.
- ``r52_release.rst``: release 1.6, ``make signoff`` with ``--release`` from a clean clone of 9eb3c7e, SIGNOFF PASS
  on all three configurations, 48 project checks passing and both floorplan checks open on the starting
  utilization, with r51's layouts byte for byte and a new, equivalent mutant survivor.
- ``r53_throughput_margin.rst``: the worst-search pages with the resolver's pass and each row's margin before a
  line is held, the probes' worst pages, the resolver's counted bound, and the full-width pitch listed as a miss.
- ``r54_release.rst``: release 1.7, ``make signoff`` with ``--release`` from a clean clone of 7c4b60d after the
  ECO test patch was mended, SIGNOFF PASS on all three configurations, 48 project checks passing and both floorplan
  checks open, with r51's layouts byte for byte; CI now builds the ECO revision's patched copy.
