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

Release 1.3 is commit a2033f6. Its figures come from run r40, a `make signoff SIGNOFF_FLAGS=--release` of that
commit from a clean clone with an empty build folder (sign-off command 1.6d, 8 threads), which ended
**SIGNOFF PASS** on all three configurations, with every project check passing but the clock tree check of
each grade.
One target of the specification is missed in both grades (the clock skew), so neither is signed off in full;
see the status below. Release 1.2 is commit 1f545f3 and still builds from it (runs r37 and r40). Run records are in
`runs/`.

| target | specification | base revision, 80 MHz | ECO revision, 80 MHz | 100 MHz grade (`seg100`) |
|---|---|---|---|---|
| pixel clock, functional mode, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty (macro clock pins included) | 12.5 ns (80 MHz), 10 ns (100 MHz); setup slack >= 0 | +1.260 ns | +0.531 ns | +0.620 ns |
| hold, 50 ps uncertainty (80 ps at the macro clock pins), every corner and mode | slack >= 0 | +0.090 ns | +0.090 ns | +0.093 ns |
| register clock | 25 ns | met (in the figure above) | met | met |
| SRAM macro paths, ss, functional mode | slack >= 0 with the kit-derived derates | half-cycle read +2.814 ns, macro input +2.254 ns, hold into a macro at ff +0.167 ns | same | half-cycle read +1.741 ns, macro input +1.168 ns, hold into a macro at ff +0.145 ns |
| scan shift | 8 chains at 20 MHz (50 ns), full scan | worst chain path +35.793 ns setup at ss, +0.094 ns hold at ff; the shift mode's worst path of all (the `held_cfg` to `received_cfg` crossing bound) +10.335 ns; 8 chains hold every flip-flop, spares included; shift simulation passes on every chain | same chains; shift simulation passes | worst chain path +35.994 ns setup at ss, +0.093 ns hold at ff; shift mode's worst path +7.834 ns setup at ss |
| clock tree, clk_pix at ss | 4.5 ns latency, 100 ps skew over every register and macro clock pin | latency 4.045 ns; skew 165 ps by `check-clock-tree`, 155 ps by sign-off's figure over registers: **missed** | frozen, same tree | latency 4.388 ns; skew 133 ps by `check-clock-tree`, 123 ps by sign-off's figure: **missed** |
| throughput | 5,120-pixel lines at a 3,584-cycle pitch, no refused beat | 0 stall cycles over 32 lines | 0 stall cycles | 0 stall cycles at 10 ns |
| port budgets | pixel input 5.6 ns and outputs 6.25 ns at 80 MHz, 4.48 ns and 5.0 ns at 100 MHz; register port 10 ns | held by the constraints; port skew 61 ps | held | held; port skew 54 ps |
| static IR drop | <= 3% per rail, straps fed at the west and east edges | 1.13% VDD, 1.16% VSS (20.9 mV), estimate | same | 1.22% VDD, 1.23% VSS (22.1 mV), estimate |
| outline | 4:1 strip, 45% starting utilization, die at most 6.31 mm2 | die 5,015.84 x 1,253.92 um (4.000:1, 6.289 mm2), 45.18% at start, 46.6% routed | same outline (frozen check passes) | same die, 46.7% routed |
| pins | west input, east outputs, south register and scan, none north | as specified (floorplan check passes) | frozen | as the base |
| layers | signals met1 to met4, met5 supply only | no signal above met4 | same | same |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | same | same |
| size | about 38,000 cells, LIVE_LABELS 384 to 512 | 22,964 cells with LIVE_LABELS = 512 (40% under the estimate); 29,838 placed with taps, scan, tree and repair | 56 cells added, 4 removed | 23,222 cells; 30,323 placed |
| ECO disturbance | at most 150 cells added, 400 moved; macros, pins, grid and clock tree frozen | -- | 56 added, 4 removed, 0 moved; frozen check passes, and every supply shape of the base is unchanged | no ECO revision |
| power | reported | 111.6 mW on the workload, 85.2 mW of it in the macros and 9.6 mW in the clock network (estimate); 62.0 mA a rail | 111.6 mW (estimate) | 138.4 mW, 106.5 mW in the macros and 11.1 mW in the clock network (estimate); 76.9 mA a rail |

Every figure of the table comes from run r40, the release run, the clock check's and the macro and chain paths' from the
project checks of the same run.

The SRAM macros have a typical timing view only. Their delays carry factors taken from the kit's cells (2.24
late and 0.55 early, 2.65 on their setup checks, run r16), and every slack, power and drop figure that passes
through them is an estimate. The macro clock pins carry the clock's full setup uncertainty of 0.4 ns and a
hold uncertainty of 80 ps (run r22).

Two skew figures are given because they count different things. `check-clock-tree` takes the specification's
measure, the spread of late arrivals with the derates over every register and macro clock pin of `clk_pix`, on
the routed layout extracted as sign-off extracts it; the tree stage reports the same measure on its estimates
before routing. Sign-off's figure is its own `clock_skew_ns`, over registers only and midway between early
and late arrivals. Release 1.0 reported 172 ps against a 200 ps target that had been set after the miss, and
sign-off read that tree as 317 ps (run r21, traced in run r28).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `seg`, one module per file |
| `tb/` | self-checking top-level testbench and the macros' simulation models |
| `model/` | bit-exact reference model, its labeling and statistics checks, the case generator |
| `tests/cases/` | generated test cases (stimulus and expected outputs) |
| `tests/benches/` | the review benches of rows G5, G6, G9 and L2, with their mutants for the self-tests |
| `constraints/` | SDC for the functional (`func`) and scan-shift (`shift`) modes, of each grade |
| `flow/` | layout flow: a small Tcl library and the block's setup, floorplan, pins, grid, placement, scan, clock distribution and tree, routed clock balance, route, view and ECO scripts, the 100 MHz grade's settings, the clock check, the clock leaves report and the worst paths by unit, the ECO's net search, and the views' make include |
| `tools/` | the tool-specific parts: make include, synthesis scripts, the layout tool's own options, equivalence and mutant proofs, unit simulation, tool versions |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, hand-off views, abstract and SDC), the ECO's supply comparison, the scan chain paths, the hand-off reports, the register file's unit bench, the macro derate generator, the run excerpts and the sign-off configuration writer |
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
| `make ci` | the test command: lock, design and testbench checks, model checks, the register file's unit bench, the review benches with their self-tests, the 100 MHz grade's bench at 10 ns, and for both grades side by side the flow through global placement with its checks, equivalence of the placed netlist and early sign-off of the placed design |
| `make GRADE=seg100 TARGET` | any target below on the 100 MHz grade, in `build/seg100` (it has no ECO revision) |
| `make place` | synthesis, floorplan, scan and placement |
| `make final` | clock tree, routing, fill and GDS of the base revision |
| `make views` | the base revision's hand-off set in `build/seg/views` |
| `make eco` | the ECO revision on the routed base, with its hand-off set in `build/eco/views` |
| `make equivalence` | proof of the base's layout netlist against its synthesized netlist, registers paired one to one |
| `make eco-equivalence` | proof of the ECO's reference and layout netlists against the patched RTL |
| `make macro-paths` | the worst macro launch and capture paths of both revisions, with the sign-off extraction |
| `make chain-paths` | the worst scan chain paths of both revisions in shift mode at ss and ff |
| `make rtl-release-equivalence` | proof that the RTL equals release 1.2's at every output and at every pin of a RAM port in use, from reset; `-selftest` needs it to fail on three broken copies |
| `make check-hash-mutant-equal` | proof that the merge hash hold-path mutant equals the design at every output and RAM pin, with idle write data masked |
| `make benches` | the review benches of rows G5, G6, G9 and L2 on the RTL (register reset over a commit, other clock periods and phases, odd pages at full pitch, the idle read ports deselected after reset); `make benches-selftest` needs each to fail on a case of its own |
| `make check-clock-tree` | the routed clk_pix tree against the specification's 4.5 ns latency and 100 ps skew, by the project's own measure on the sign-off extraction |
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
short timing and IR-drop excerpts of the three layouts of release 1.3 from run r40.

## Status

Release 1.3 is commit a2033f6. Run r40, `make signoff SIGNOFF_FLAGS=--release` of that commit from a clean clone
with an empty build folder (sign-off command 1.6d, 8 threads), built all three layouts and gave SIGNOFF PASS
on `seg`, `seg_eco` and `seg100`, in 2 h 13 min. Of the project checks, 36 of the base's 37 and 11 of the grade's 12 passed; the clock tree check of each grade failed
and is listed in `signoff/pending`, so `make signoff` reported it as OPEN and ended without an unlisted failure.
The release run before it, r39 of 8eebcd1, failed the ECO revision's frozen check and two project checks on
stale expectations (the ECO's removed cells of release 1.2, and the name that the equivalence self-test
looked for); both were corrected without a change to the design or the flow.
Neither grade is signed off in full, because the specification's 100 ps clock skew is missed: 165 ps by the
clock check (155 ps by sign-off's figure) at 80 MHz, and 133 ps (123 ps) at 100 MHz. The figures above come from
commit a2033f6; later commits change documents, run records and the `make clock-gates` report only. CI
(`.ci/run`, which calls `make ci`) passed on 0273fde in 8 min 20 s, from a fresh clone with an empty HOME and
3 threads. Release 1.2 is commit 1f545f3 and release 1.1 commit 0388908; `make signoff` of each from a clean clone
of its own commit built that release (runs r37 and r33), and release 1.2's grade rebuilt from 1f545f3 gave
run r37's final DEF byte for byte (run r40).

Closed in release 1.3 (design review rows L1 to L9, of which L1 stays open):

- the clock distribution of both grades, specified in the plan's Clocks section before it was built, reviewed,
  and built by one tree-stage script shared by both grades (`flow/seg/clock_distribution.tcl`, run r38): the
  base's skew by the clock check from 295 to 165 ps and the grade's from 166 to 133 ps, with setup and hold met
  in every mode and corner and sign-off's `clocks` group passing. A designed trunk of equal arms with padded
  group drivers was built and routed on the grade and came out wider (197 to 247 ps), and is kept behind a
  setting for the record;
- the RAM read ports that the design does not use are no longer clocked every cycle: each takes clock edges
  only in reset and at the first edge after it, with its select high, and its clock is then held low (the
  review showed that a port never clocked keeps the select it powered up with). The RTL is proved equal to
  release 1.2's at every output and every other macro pin (`make rtl-release-equivalence`), the locked bench
  passes on both grades, scan and the four-state reset check pass on the changed wrappers, and a bench of its
  own reads the ports' registered select after reset. The macros draw 6.0 mW less at 80 MHz and 7.5 mW less
  at 100 MHz;
- the routed balance step may resize clock gates and their copies and use delay cells, and both grades use it;
- the ECO revision rebuilt on the new base by its script, whose net search now accepts a net that carries a
  term wherever the class flops load (run r38), with its frozen check, proofs and sign-off;
- benches for the review cases G5 (a register reset swept over every clock edge of a commit), G6 (nine other
  clock settings, drifting ones among them) and G9 (odd pages back to back at the full pitch), each seen to
  fail on a case of its own, in `make ci`;
- the grade's four extra registers of release 1.2's clock check were antenna loads, which the check now counts
  apart;
- the clock gates' table of the plan renewed on release 1.3's layouts (`make clock-gates`, which now lists the
  idle read ports' gates apart): 2,682 `clk_pix` flip-flops gated, about 9.0 mW saved at 80 MHz and 10.9 mW at
  100 MHz (run r40);
- the integration notes' insertion delays and supply current of both grades from the release run (run r40).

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

- clock skew in both grades, against 100 ps over every register and macro clock pin at ss: 165 ps by
  `check-clock-tree` and 155 ps by sign-off's figure over registers at 80 MHz, 133 and 123 ps at 100 MHz. The
  builder leaves 100 to 150 ps on its estimates, routing widens that to about 220 ps, and the balance step
  takes it back only so far; on the grade the earliest sinks are free registers near x = 3,100 um and the
  latest those under the builder's first copies of the labeler's and statistics' gates. By clock group on the
  routed layout (`make clock-leaves`, run r40), the free tree alone spans 111 ps on the grade and 137 ps on the
  base, and the base's statistics tree, which the builder did not copy, 165 ps. The balance step has no finer
  move for the early leaves: a clkbuf_4 leaf has no size between 7 ps earlier and 106 ps later, a smaller
  parent adds about 205 ps and a buffer ahead of a leaf 109 ps or more, where 10 to 45 ps are needed. The
  designed trunk of run r38 was wider once routed. Setup and hold are met with these trees;
- the builder's latency moved between 3.4 and 4.9 ns over run r38's candidates with small changes of
  placement; the grade's routed tree ends at 4.388 ns, 0.11 ns inside the 4.5 ns target;
- a page of odd height holds the next page's first line about 1,600 cycles beyond its slot (row G9); the plan
  states it and bounds it nowhere, and the bench reports it;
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
- sign-off's register-by-register RTL comparison leaves 22 registers of the base to its random runs
  (`u_classifier.rec_header[9]` and `[10]`, `u_stats.child_hash[5]` to `[14]`, `u_stats.s2_key[0]` to `[9]`),
  and 23 of the ECO revision with the new `rec_header[17]`. The equivalence jobs prove the netlists of both
  revisions equal to the RTL (runs r24 and r33);
- the macro derates apply the same factors at every corner and in both modes, which is pessimistic at tt, for
  hold at ss and for setup at ff; every slack through a macro rests on a typical view;
- the four-state reset check on RTL misses a lost reset whose unknown value only reaches an `if` condition;
- the scan shift simulation keeps `scan_en` high through the reset between loads, and does not cover the
  capture cycle;
- the merge rounding is pseudo-random on the merged record's far corner: shares were measured on the model's
  patterns and the review's case, not on layouts built against the hash.

Flat timing across a hierarchy does not apply: `seg` is one flat level.
