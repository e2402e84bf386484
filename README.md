# Haedus-SEG

Haedus-SEG is the image-region segmentation and tag-map block of a copier controller. It takes a scanned page
as an AXI4-Stream of 8-bit luminance pixels, two a cycle, labels the page's 8-connected regions in
raster order, and sends each finished region as a classified record (text, halftone or photo) with its box and
counts. Alongside, it tags every 16x16-pixel block and smooths the tag map with a 3x3 majority vote. It is one
flat level on sky130hd with nine SRAM macros in a 4:1 strip, in two speed grades: `seg` at an 80 MHz pixel
clock, with its ECO revision `seg_eco`, and `seg100` at 100 MHz, which builds the same RTL.

![routed layout of the base revision](runs/pictures/seg_layout.png)

The ECO revision looks the same at this scale (`runs/pictures/seg_eco_layout.png`).

## Targets and results

Release 1.7 is commit 7c4b60d. Its figures come from run r54, a `make signoff SIGNOFF_FLAGS=--release` of that
commit from a clean clone with an empty build folder and the locked limits beside it (sign-off command 1.6d, 8
threads), which ended **SIGNOFF PASS** on all three configurations. Its three layouts are byte for byte those of
runs r51 and r52 (release 1.6), whose RTL, constraints and layout scripts release 1.7 keeps, so the figures below,
from run r52, are those of run r54 as well (its `record` item passed). Every project check of both grades passed
but the floorplan check, which reports the starting utilization as open (the outline row). Both grades meet every target of the specification but two:
the starting utilization, which the fixed outline cannot keep with release 1.6's cells, and the full-width
throughput, which no bound holds for every page and which is listed as a miss. The status below lists what stays
open. Release 1.6 is commit 9eb3c7e (run r52), release 1.5 commit ef954ae (runs r47 and r49), release 1.4 commit
bb5068b (run r42). Run records are in `runs/`.

| target | specification | base revision, 80 MHz | ECO revision, 80 MHz | 100 MHz grade (`seg100`) |
|---|---|---|---|---|
| pixel clock, functional mode, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty (macro clock pins included) | 12.5 ns (80 MHz), 10 ns (100 MHz); setup slack >= 0 | +1.180 ns | +1.180 ns | +1.089 ns |
| hold, 50 ps uncertainty (80 ps at the macro clock pins), every corner and mode | slack >= 0 | +0.095 ns | +0.095 ns | +0.078 ns |
| register clock | 25 ns | met (in the figure above) | met | met |
| SRAM macro paths, ss, functional mode | slack >= 0 with the kit-derived derates | half-cycle read +3.116 ns, macro input +1.693 ns, hold into a macro at ff +0.156 ns | same | half-cycle read +2.167 ns, macro input +1.094 ns, hold into a macro at ff +0.171 ns |
| scan shift | 8 chains at 20 MHz (50 ns), full scan | worst chain path +36.535 ns setup at ss, +0.096 ns hold at ff; the shift mode's worst path of all +10.154 ns; 8 chains hold every flip-flop, spares included; shift simulation passes on every chain | same chains; shift simulation passes | worst chain path +36.628 ns setup at ss, +0.078 ns hold at ff; shift mode's worst path +7.829 ns setup at ss |
| clock tree, clk_pix at ss | 4.5 ns latency, 100 ps skew over every register and macro clock pin | latency 3.491 ns, skew 95 ps by `check-clock-tree`: **met** (94 ps by sign-off's own figure over registers) | latency 3.491 ns, skew 94 ps by `check-clock-tree`: **met** (the change adds no flip-flop) | latency 3.826 ns, skew 95 ps by `check-clock-tree`: **met** (102 ps by sign-off's figure) |
| throughput | 5,120-pixel lines at a 3,584-cycle pitch, no refused beat | **miss**: not bounded for every page. 0 stall cycles over the workload's 32 lines, and no line of a page held on any bench page (`make bench-search-chain`, `bench-search-teeth`, `bench-search-worst`), but a cell row's waits and the lateness that the resolver's passes leave it have no bound within the 1,005 idle cycles before a line is held. The worst page known uses 942 of them (`search_worst_rung`, run r53) | 0 stall cycles; the labeler and resolver are the base's | 0 stall cycles at 10 ns; the same pages hold no line at 10 ns, with the same figures (run r53) |
| port budgets | pixel input 5.6 ns and outputs 6.25 ns at 80 MHz, 4.48 ns and 5.0 ns at 100 MHz; register port 10 ns | held by the constraints; port skew 41 ps | held; port skew 42 ps | held; port skew 48 ps |
| static IR drop | <= 3% per rail, straps fed at the west and east edges | 1.16% VDD, 1.18% VSS (21.3 mV), estimate | same | 1.27% VDD, 1.27% VSS (22.9 mV), estimate |
| outline | 4:1 strip, 45% starting utilization, die at most 6.31 mm2 | die 5,015.84 x 1,253.92 um (4.000:1, 6.289 mm2), **45.78% at start, open** (the die is fixed since the RTL freeze, and release 1.6's cells raise it past 45% +-0.5), 47.3% routed | same outline (frozen check passes) | same die, **45.82% at start, open**, 47.5% routed |
| pins | west input, east outputs, south register and scan, none north | as specified (every other floorplan item passes) | frozen | as the base |
| layers | signals met1 to met4, met5 supply only | no signal above met4 | same | same |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | same | same |
| size | about 38,000 cells, LIVE_LABELS 384 to 512 | 26,577 cells with LIVE_LABELS = 512 (30% under the estimate); 34,496 placed with taps, scan, tree and repair | 55 cells added, 4 removed | 27,222 cells; 35,049 placed |
| ECO disturbance | at most 150 cells added, 400 moved; macros, pins, grid and clock tree frozen | -- | 55 added, 4 removed, 0 moved; frozen check passes, and every supply shape of the base is unchanged | no ECO revision |
| power | reported | 112.4 mW on the workload, 85.2 mW of it in the macros and 8.9 mW in the clock network (estimate); 62.5 mA a rail | 112.4 mW (estimate) | 141.4 mW, 106.4 mW in the macros and 12.3 mW in the clock network (estimate); 78.6 mA a rail |

Every figure of the table comes from run r52, release 1.6's run, the clock check's and the macro and chain paths' from
the project checks of the same run, except the throughput row's page figures, from run r53. Run r54, release 1.7's
run, built the same three layouts byte for byte, and its `record` item passed against these figures.

The SRAM macros have a typical timing view only. Their delays carry factors taken from the kit's cells (2.24
late and 0.55 early, 2.65 on their setup checks, run r16), and every slack, power and drop figure that passes
through them is an estimate. The macro clock pins carry the clock's full setup uncertainty of 0.4 ns and a
hold uncertainty of 80 ps (run r22).

Two skew figures are given because they count different things. `check-clock-tree` takes the specification's
measure, the spread of late arrivals with the derates over every register and macro clock pin of `clk_pix`, on
the routed layout extracted as sign-off extracts it; the tree stage reports the same measure on its estimates
before routing. Sign-off's figure is its own `clock_skew_ns`, over registers, which sign-off holds to no limit.
In release 1.6 it reads 94 ps on the base, where the clock check reads 95 ps, and 102 ps on the grade against 95
ps. In release 1.5 it read 91 against 98 ps on the base, and in release 1.4 it read 101 against 81 ps on the base, so the two measures do not order the same way from
one layout to the next; which pins set sign-off's figure was not traced. Release 1.0 reported
172 ps against a 200 ps target that had been set after the miss, and sign-off read that tree as 317 ps (run r21,
traced in run r28).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `seg`, one module per file |
| `tb/` | self-checking top-level testbench and the macros' simulation models |
| `model/` | bit-exact reference model, its labeling and statistics checks, the case generator |
| `tests/cases/` | generated test cases (stimulus and expected outputs) |
| `tests/benches/` | the review benches of rows G5, G6, G9 and L2 and of release 1.5's faults, with their mutants for the self-tests |
| `tests/probes/` | searches for pages on which the labeler waits longest, alone or after a long resolver pass (not run by CI) |
| `constraints/` | SDC for the functional (`func`) and scan-shift (`shift`) modes, of each grade |
| `flow/` | layout flow: a small Tcl library and the block's setup, floorplan, pins, grid, placement, scan, clock distribution and tree, routed clock balance (cell sizes and register moves between leaves), route, view and ECO scripts, the 100 MHz grade's settings, the clock check, the clock leaves report and the worst paths by unit, the ECO's net search, and the views' make include |
| `tools/` | the tool-specific parts: make include, synthesis scripts, the layout tool's own options, equivalence and mutant proofs, unit simulation, tool versions |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, reset crossings, hand-off views, abstract and SDC), the ECO's supply comparison, the scan chain paths, the hand-off reports, the register file's unit bench, the macro derate generator, the run excerpts and the sign-off configuration writer |
| `eco/` | the ECO revision's RTL and test changes, as patches |
| `signoff/` | sign-off configurations of both revisions and of the 100 MHz grade, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Building and testing

The project needs the installed tool set of the `chip` machine: the `signoff` command (the project's
sign-off), Verilator 5, Yosys, OpenROAD with OpenSTA, KLayout, Magic and Netgen, Python 3 with numpy, GNU
patch, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`. The
sky130A kit must be in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, model checks (the search check with its self-test among them), the register file's unit bench, the reset crossing check, the review benches with their self-tests, the 100 MHz grade's bench at 10 ns, the ECO revision's patched copy of the sources with its own cases and bench, and for both grades side by side the flow through global placement with its checks, equivalence of the placed netlist and early sign-off of the placed design |
| `make GRADE=seg100 TARGET` | any target below on the 100 MHz grade, in `build/seg100` (it has no ECO revision) |
| `make place` | synthesis, floorplan, scan and placement |
| `make final` | clock tree, routing, fill and GDS of the base revision |
| `make views` | the base revision's hand-off set in `build/seg/views` |
| `make eco` | the ECO revision on the routed base, with its hand-off set in `build/eco/views` |
| `make equivalence` | proof of the base's layout netlist against its synthesized netlist, registers paired one to one |
| `make eco-equivalence` | proof of the ECO's reference and layout netlists against the patched RTL |
| `make macro-paths` | the worst macro launch and capture paths of both revisions, with the sign-off extraction |
| `make chain-paths` | the worst scan chain paths of both revisions in shift mode at ss and ff |
| `make rtl-release-equivalence` | proof that the RTL equals release 1.2's at every output and at every pin of a RAM port in use, from reset; `-selftest` needs it to fail on three broken copies. It holds up to release 1.4 (run it at commit 1464e86); the RTL of release 1.5 differs on purpose, and neither CI nor `make signoff` runs it |
| `make check-hash-mutant-equal` | proof that the merge hash hold-path mutant equals the design at every output and RAM pin, with idle write data masked |
| `make benches` | the review benches of rows G5, G6, G9 and L2 on the RTL (register reset over a commit, other clock periods and phases, odd pages at full pitch, the idle read ports deselected after reset), of release 1.5's faults (a commit during a held page start, deep root-search chains at full pitch, page starts after pages of odd and even height from their slots), and of release 1.6's (a chain built in a cell row and met again under 8, 32 and 130 teeth, and the worst-search pages, every line at its slot); `make benches-selftest` needs each to fail on a case of its own |
| `make insertion-delays` | the clock insertion delays of the integration notes at each sign-off corner, after a sign-off run |
| `make check-reset-crossings` | every register whose data or enable comes through logic from a flip-flop that the other domain's reset clears, against the registered decisions listed in `scripts/reset_crossings.allow`; `-selftest` needs it to fail on release 1.4's RTL, a small bad design and a missing tool |
| `make check-clock-tree` | the routed clk_pix tree against the specification's 4.5 ns latency and 100 ps skew, by the project's own measure on the sign-off extraction |
| `make check-eco-clock-tree` | the same check on the ECO revision's routed tree |
| `make clock-gates` | each clock gate's flip-flops, enable share and estimated saving on the workload, from a whole sign-off run |
| `make clock-leaves` | the routed clk_pix tree's late arrivals by clock group and by leaf, and what the balance step's cells would move on the earliest leaves (a report, not a check) |
| `make unit-paths` | the worst slack and path of every unit at one stage (`UNIT_STAGE`, default `3_place`) |
| `make check-eco-supply` | every supply shape of the base, met1 to met5 with their vias, unchanged in the ECO revision |
| `make handoff-reports` | sign-off's full timing and IR-drop reports of each revision, copied into its views folder |
| `make signoff-config` | writes the layout-derived lines of `signoff/*.toml` (power feed points, the ECO's removed cells) from the build |
| `make signoff` | both revisions of the base grade and the 100 MHz grade from a clean checkout to GDS and views, then `signoff run` on `signoff/seg.toml`, `signoff/seg_eco.toml` and `signoff/seg100.toml` and the project's own checks of both grades, with their self-tests; a failed check that `signoff/pending` lists is reported as OPEN with its reason; `SIGNOFF_FLAGS=--release` makes it the release run |

`build/` holds every result and is never committed. The ECO's RTL and test changes are the patches in `eco/`,
which make applies to a copy in `build/eco/src`. The layout scripts keep to OpenROAD's commands. Options that
only the place-and-route tool has are read from `tools/layout_options.tcl` where that tool runs them (run
r25 ran the scripts under plain OpenROAD from the floorplan through the clock tree).

Each revision's hand-off set is rebuilt from a clean checkout with `make views` (base), `make eco` (ECO
revision, which builds the base first) and `make GRADE=seg100 views` (100 MHz grade, in `build/seg100/views`): GDS, LEF abstract, netlist, SPEF at ss, tt and ff, functional-mode
Liberty at ss, tt and ff, shift-mode Liberty at ss, tt and ff, the resolved SDC of each mode and the pin
order. Each Liberty model is written in a session of its own corner. After sign-off, `make handoff-reports`
adds sign-off's full timing and IR-drop reports of that revision in `views/reports` (`make GRADE=seg100
handoff-reports` for the grade). The integration notes
say which SDC goes with which view and give the measured supply current of each rail. `runs/excerpts/` holds
short timing and IR-drop excerpts of the three layouts of release 1.6 from run r52, which release 1.7 (run r54)
repeats byte for byte, and the verdict lines of run r54.

## Status

Release 1.7 is commit 7c4b60d. Run r54, `make signoff SIGNOFF_FLAGS=--release` of that commit from a clean clone
with an empty build folder and the locked limits beside it (sign-off command 1.6d, 8 threads), built all three
layouts and gave SIGNOFF PASS on `seg`, `seg_eco` and `seg100`, lock included, in 1 h 32 min. Of the 50 project
checks, 48 passed and both grades' floorplan checks were reported OPEN with the reason that `signoff/pending`
gives. The layouts are byte for byte those of run r51, the same make target with `--record` in the working build
folder, which renewed `runs/signoff.csv`; `record` passed against it in run r54. CI (`.ci/run`, which calls `make
ci`) passed on 7c4b60d in 7 min 26 s from a fresh clone with an empty HOME and 3 threads, with both floorplan
checks reported OPEN, and again on 68080ff, which adds the README's and run records' account of release 1.7, in
7 min 28 s. Later commits change documents and run records only. Release 1.6 is commit 9eb3c7e (run
r52), release 1.5 commit ef954ae (runs r47 and r49), release 1.4 commit bb5068b (runs r42 and r43), release 1.3
commit a2033f6, release 1.2 commit 1f545f3 and release 1.1 commit 0388908; `make signoff` of each from a clean
clone of its own commit built that release (runs r52, r47, r42, r40, r37 and r33).

Closed in release 1.7:

- `make signoff` builds the ECO revision again: its test patch applies to the current model's case list (run
  r54);
- `make ci` builds the ECO revision's patched copy, writes its cases with its own model and runs its bench, so a
  patch that no longer applies fails CI (seen to fail on the previous patch, run r54);
- the benches, cases and probes of run r53 that measure the throughput margin, the search check's pages for
  them, and the plan's flow-control and cycle-budget sections, with the full-width pitch listed as a miss.

Closed in release 1.6:

- a cell row that meets a chain built in that row again no longer walks it. A label linked in a row points at
  its set's anchor, whose parent field holds the root, and the root's field holds the anchor. The run's anchor
  follows the run's root in registers and is written when the run ends, and the merge parents that the
  resolver needs move to the row RAMs above the row store. Every search reads at most five table words (plan,
  section Root searches). The teeth pages of run r48 hold no line, against 978, 6,510 and 23,121 cycles in
  release 1.5, and neither do four pages built to stress the searches (run r50). `make bench-search-teeth` and `make
  bench-search-worst` are in `make benches` and CI, with self-tests whose mutants walk the chain as release
  1.5 did, or link labels under the root;
- `model/search_check.py` checks the same structure on the model's labeling, every label of the row above
  searched at every cell within the slots' reach, and fails when the runs' anchors are never written (`make
  model-check-selftest`);
- the labeler and resolver hold 450 more flip-flops, 6,482 on `clk_pix` in all, mostly the anchor carried with
  every root that the labeler holds.

Closed in release 1.5:

- a page start that cuts a page and is held runs on the bundle received before its first beat, and a bundle
  committed during the hold applies from the next page (`make bench-cut-commit`, four bundles, at both clocks);
- every load that crosses between the clock domains follows one flip-flop that the other domain's reset does
  not clear, so a reset of either domain at any edge leaves a commit or a status snapshot whole or untouched
  (`make check-reset-crossings`: 38 registers of release 1.4 flagged, 7 listed decisions now);
- the labeler's root search costs two cycles a table read, a read covers two steps where the parent is the
  other label of its word, and new labels and merges no longer stall: the 500- and 510-deep chains of a cell
  row take 3,063 and 3,073 cycles instead of 5,062 and 5,112, and no line is held (`make bench-search-chain`);
- the last cell row of a page of odd height starts at its line's first beat: the next page's first line is
  taken at most 812 cycles after it is due instead of 2,066, and no later line is held (`make
  bench-line-slots`, whose limits, 850 cycles after a page of odd height and 300 after one of even height, are
  the specification's);
- the specification's share bound is stated for content that does not follow the sampling hash, and eleven
  rules of the specification and the interface are given where a reader had to guess;
- both grades keep the tree builder's own gate copies, since the statistics' gate copied by column took the
  base's tree to 4.95 ns on the new RTL, and port nets keep their port buffers through every repair (run r45).

Run r44 gives each fault's test before and after, and run r45 the layout of the new RTL.

Closed in release 1.4 (design review rows M1 to M8):

- the 100 ps `clk_pix` skew in both grades, by `check-clock-tree`: from 165 to 81 ps at 80 MHz and from 133 to 69
  ps at 100 MHz, with latencies of 3.993 and 4.333 ns, sign-off's `clocks` group passing and setup and hold met
  in every mode and corner (setup +0.331 ns on the base and +0.026 ns on the grade against release 1.3, hold
  within 2 ps). The method, its step sizes at ss and the candidates are in the plan's Clocks section and run
  r41;
- the routed balance step: two rounds of cell sizes with plain buffers beside the clock buffers, toward a
  window 30 ps below the latest sink and held within the routed tree's span, then up to four registers moved
  between neighbouring leaves of one clock group onto early leaves (`flow/seg/clock_leaf_plan.tcl`). It finds
  its objects by query, reroutes only the changed nets, and gave the same final DEF at 4 and 8 threads;
- on the base, the statistics' gate copied by 1 mm column before the tree (the gate at x = 3,476 um and a copy
  at x = 2,777 um); the grade keeps the builder's own copies, since the column copy took its routed tree to
  5.26 ns. Release 1.5 drops the copy on the base too (run r45);
- the trunk, group delays and macro branches of run r38 removed from the flow (a2033f6 holds them);
- the ECO revision rebuilt on the new base by its script, with its frozen check, proofs and sign-off, and its
  routed tree checked by the same measure (`make check-eco-clock-tree`, 81 ps; the change adds no flip-flop).

Closed in release 1.3 (design review rows L1 to L9; L1, the skew, is closed in release 1.4):

- the clock distribution of both grades, specified in the plan before it was built, reviewed, and built by one
  tree-stage script shared by both grades (run r38), with the skew by the clock check from 295 to 165 ps on the
  base and from 166 to 133 ps on the grade;
- the RAM read ports that the design does not use are no longer clocked every cycle: each takes clock edges
  only in reset and at the first edge after it, with its select high, and its clock is then held low (the
  review showed that a port never clocked keeps the select it powered up with). The RTL is proved equal to
  release 1.2's at every output and every other macro pin (`make rtl-release-equivalence`), and a bench of its
  own reads the ports' registered select after reset. The macros draw 6.0 mW less at 80 MHz and 7.5 mW less
  at 100 MHz;
- the ECO revision's net search accepts a net that carries a term wherever the class flops load (run r38);
- benches for the review cases G5, G6 and G9, each seen to fail on a case of its own, in `make ci`;
- the clock gates' table of the plan (`make clock-gates`): 2,682 `clk_pix` flip-flops gated, about 9.0 mW saved
  at 80 MHz and 10.9 mW at 100 MHz (run r40).

Closed in release 1.2 (design review rows K1, K2 and G1 to G9; G3 stays open, and G5, G6 and G9 got their
benches in release 1.3):

- the 100 MHz grade `seg100`, the release RTL at a 10 ns pixel clock with its own constraints, sign-off
  configuration, record and hand-off set. Every unit met 10 ns at placement and after routing, so the RTL is
  unchanged and no port latency moves (run r34);
- its clock tree, balanced on estimates nearer to the sign-off extraction and resized on the routed layout,
  from 189 to 150 ps by sign-off (run r35);
- release 1.1's base and ECO revisions still build: the make and layout scripts changed for the grade, and
  the base's and ECO's final DEFs are byte-identical to release 1.1's, with their sign-off, record check
  included, passing (run r37);
- the clock tree check in `make signoff` for each grade, seen to fail on a register ahead of the tree, with
  listed failures reported as OPEN (row K1);
- the clock gates' groups, enables and saving on the workload in the specification (row K2);
- CI runs the grade's flow through placement beside the base's, with its equivalence proof and early
  sign-off, and the grade's bench at 10 ns.

Closed in release 1.1, from the reading of release 1.0 as an integrator would read it (design review rows H1
to H10):

- the macro clock pins carry the 0.4 ns setup uncertainty in both modes (run r22);
- the layout proof pairs registers one to one again, and lets paired registers take the clock gates' copies
  only; a register without a partner fails the job, which its self-test shows (run r23);
- synthesis names array bits as sign-off reads them, so sign-off's register comparison pairs the labeler's
  flags and no retimed entry is left; the ECO's netlist for sign-off is the patched RTL's own synthesis (run
  r24);
- the layout scripts keep to OpenROAD's commands, with the tool's own options in `tools/` (run r25);
- the hand-off set holds typical views, shift-mode models and sign-off's full reports, and the integration
  notes give the measured supply current (runs r26 and r33);
- bits 27:24 of the `RECORDS` read are caught by the register file's own bench (run r27), and the merge hash
  hold-path mutant is proved equal to the design at every output and RAM pin with idle write data masked
  (run r32);
- the clock tree is balanced on the sign-off deck's estimates, from 317 to 157 ps by sign-off's figure (run
  r28);
- the scan chains' own paths, the macro paths on the release layout, every supply shape of the ECO and a
  picture of density (run r29, `runs/pictures/seg_density.png`).

Closed in release 1.0 and still standing: the specification, interface, integration notes and design review
(rows R, S, C and D); the reference model and twelve bench runs on the RTL and both netlists; coverage
(99.2% of lines, 98.5% of branches) and mutants (28 of 30, and 20 of 20 in control logic); equivalence with no
open value accepted; structure and clock-domain crossings; floorplan, pins, power grid, full scan, routing,
timing in both modes at every corner, DRC, LVS, antennas, IR drop and power; and the functional ECO of the
requirements (the classifier's 64-row height rule and its override bit), a script on the routed base, signed
off with the same limits and a frozen check.

The RTL was frozen at 8a5f8f4 and changed after that only where a review asked: the merge rounding (C4) and
the in-range reads (D4). The die area has stayed at the area of the freeze.

Open, and listed in `signoff/pending` or below:

- at the tree stage the `clk_pix` skew is 250 ps on the base and 232 ps on the grade on the RTL of release
  1.6 (134 and 144 ps on release 1.5's), and only the routed balance step brings it within 100 ps. Both grades
  end at 95 ps by `check-clock-tree`, 5 ps inside the target (run r52);
- the register moves between leaves come after the last round of sizes and are not corrected by another round;
  in release 1.5 they moved 142 registers on the base (101 to 98 ps). Moving whole
  leaves to another net instead made both trees 70 to 100 ps wider and was dropped (run r41);
- the balance step works at ss, where the target is set; the skew at tt and ff follows and is not measured
  against a target, and sign-off times hold at every corner with the moved arrivals;
- sign-off's own skew figure (94 ps on the base, 102 ps on the grade) and the specification's measure (95 ps on
  both) do not order the same way; sign-off sets no limit on its figure, and which pins set it was not traced;
- the builder's latency moved between 3.4 and 4.9 ns over run r38's candidates with small changes of
  placement, and reached 4.95 ns on release 1.5's RTL with the column copy; the routed trees end at 3.491 ns on
  the base and 3.826 ns on the grade, 1.01 and 0.67 ns inside the 4.5 ns target (run r52);
- starting utilization is 45.78% on the base and 45.82% on the grade, against the specification's 45%, which
  `check-floorplan` holds to within 0.5 points. The die was fixed at the RTL freeze and is the outline that the
  neighbouring blocks see, and it stands at 6.289 of the 6.31 mm2 allowed, so it cannot take the 2,169 cells
  that the anchored searches add. Both checks are listed in `signoff/pending` and reported as OPEN; every other
  floorplan item passes (run r51);
- the full-width throughput is a miss: 5,120-pixel lines at a 3,584-cycle pitch are not promised for every page.
  A cell row may wait, together with the lateness of its start, 1,005 cycles before a line is held, and no
  bound keeps it within that. The row store's read-ahead has no slack, and each read put off by the row's own
  write to the same RAM costs a cycle, about once every six columns under close runs of the row above (437
  cycles in a row of `search_worst_comb`). Links of single cells cost about a cycle each on the table's write
  port, and a row that links 510 labels leaves the resolver 4,340 cycles of passes, which start the next row
  late. The worst page known waits 436 cycles in such a row, and 173 late and 769 waiting in the next
  (`search_worst_rung`), 942 of the 1,005, and a single row waits at most 765 without lateness
  (`search_worst_zipper`, run r53). No line is held on any of these pages. A trial read-ahead of three words, on a
  copy of the RTL, cut the rung page's worst to 514 and left the zipper's link waits (510) as the worst; it is
  not in the design, which would need a new layout and sign-off for it (run r53). The item is listed in `signoff/pending`;
- the resolver's passes take up to 4,349 cycles by the count of the plan's table and 4,346 on `deep_chain`
  (run r53), more than the one line pitch, 3,584 cycles, that the requirements set for them. The design gives
  them the first line and one idle gap of the next pair, where they fit after a row that does not wait; the
  lateness that they leave after a row that waits is part of the throughput item above;
- after a page cut at an odd number of lines the cut page's last cell row starts only at the cut, and the next
  page's second line pair was held 771 cycles in a scratch case; one-line pages that each close hundreds of
  components fall behind their slots. The plan states both, and no bench holds them to a limit (run r44);
- the review benches run on the RTL only, at the clocks they name;
- the merge hash register's hold-path mutant differs from the design at the statistics RAMs' write data on
  cycles without a write, so it is not strictly equivalent (run r23). With that idle data masked, it is proved
  equal from reset at every output of the statistics unit and every RAM pin by an open-tool proof (run r32,
  `make check-hash-mutant-equal`), which rests on a cycle model of the clock gate and on the proof script's
  check that the two copies' result logic is the same. The equivalence tool's own jobs on that claim end
  without an answer. Sign-off's mutant draw has no key for an equivalent mutant and still lists it as a
  survivor;
- bits 27:24 of the `RECORDS` read are caught only by the register file's own bench; sign-off's mutant draw,
  which runs the top-level bench, still counts that mutant as a survivor;
- `u_labeler.up_right[12]` stuck at 1 where it becomes bit 0 of `merged_field`, a survivor of run r52's mutant
  draw, cannot change the outputs: it only makes a run's end write its anchor's field with the value that the
  field already holds (run r52). It stays listed;
- `u_sync.status_taken` never reset, a survivor of sign-off's mutant draw since release 1.5, matters only when
  `rst_reg_n` is applied with `clk_reg` stopped, and has no test. The other survivor that release 1.5 brought,
  `u_labeler.check_chase` stuck at 0, only adds table reads; with searches of at most five words it no longer
  changes the reads of `deep_chain`, so `make bench-search-chain` no longer catches it and its self-test takes
  a mutant of the anchors instead. The draw of run r52 did not pick it;
- sign-off's register-by-register RTL comparison leaves 103 of 21,574 compare points of the base to its random
  runs (the classifier's and record output's headers, `u_stats.child_hash`, `u_stats.s2_key` and the tagger's
  pass registers), 99 of 21,569 of the ECO revision and 103 of 21,571 of the grade (run r52), against 22
  registers in release 1.4.
  The equivalence jobs prove the netlists of every revision equal to the RTL;
- the macro derates apply the same factors at every corner and in both modes, which is pessimistic at tt, for
  hold at ss and for setup at ff; every slack through a macro rests on a typical view;
- the four-state reset check on RTL misses a lost reset whose unknown value only reaches an `if` condition;
- the scan shift simulation keeps `scan_en` high through the reset between loads, and does not cover the
  capture cycle.

Flat timing across a hierarchy does not apply: `seg` is one flat level.
