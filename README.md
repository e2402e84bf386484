# Haedus-SEG

Haedus-SEG is the image-region segmentation and tag-map block of a copier controller. It takes a scanned page
as an AXI4-Stream of 8-bit luminance pixels, two a cycle at 80 MHz, labels the page's 8-connected regions in
raster order, and sends each finished region as a classified record (text, halftone or photo) with its box and
counts. Alongside, it tags every 16x16-pixel block and smooths the tag map with a 3x3 majority vote. It is one
flat level on sky130hd with nine SRAM macros in a 4:1 strip.

![routed layout of the base revision](runs/pictures/seg_layout.png)

The ECO revision looks the same at this scale (`runs/pictures/seg_eco_layout.png`).

## Targets and results

Release 1.0 is commit f0dd98b. Its figures come from run r21, a `make signoff SIGNOFF_FLAGS=--release` of
that commit from a clean clone with an empty build folder (sign-off command 1.6d, 8 threads), which ended
**SIGNOFF PASS** on the base revision and on the ECO revision, with every project check passing. Later
commits of release 1.0 change documents, run records and pictures only. Run records are in `runs/`.

| target | specification | base revision | ECO revision | run |
|---|---|---|---|---|
| pixel clock, functional mode, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.5 ns, setup slack >= 0 | +1.854 ns | +1.407 ns | r21 |
| hold, 50 ps uncertainty (80 ps at the macro clock pins), every corner and mode | slack >= 0 | +0.078 ns (ff) | +0.078 ns (ff) | r21 |
| register clock | 25 ns | met (in the figure above) | met | r21 |
| SRAM macro paths, ss, functional mode | slack >= 0 with the kit-derived derates | half-cycle read +2.473 ns, macro input +2.330 ns, hold into a macro at ff +0.179 ns | +2.474, +2.330, +0.179 ns | r20 |
| scan shift | 8 chains at 20 MHz (50 ns), full scan | setup +10.153 ns at ss; 6,237 flip-flops on 8 chains (7 of 824-825 `clk_pix` flops, 1 of 467 `clk_reg`), spares included; shift simulation passes on every chain | same chains; shift simulation passes | r21 |
| clock tree, clk_pix at ss | targets 4.5 ns latency, 200 ps skew | 3.885 to 4.057 ns, 172 ps; macro pins -75 to +62 ps from their registers | frozen, same tree | r20, r21 |
| throughput | 5,120-pixel lines at a 3,584-cycle pitch, no refused beat | 0 stall cycles over 32 lines | 0 stall cycles | r21 |
| port budgets | 5.6 ns pixel input, 6.25 ns outputs, 10 ns register port | held by the constraints; port skew 148 ps | held | r21 |
| static IR drop | <= 3% per rail, straps fed at the west and east edges | 1.17% VDD, 1.23% VSS (22.1 mV), estimate | 1.17% VDD, 1.23% VSS (22.1 mV), estimate | r21 |
| outline | 4:1 strip, 45% starting utilization, die at most 6.31 mm2 | die 5,015.84 x 1,253.92 um (4.000:1, 6.289 mm2), 45.18% at start, 46.7% routed | same outline (frozen check passes) | r21 |
| pins | west input, east outputs, south register and scan, none north | as specified (floorplan check passes) | frozen | r21 |
| layers | signals met1 to met4, met5 supply only | no signal above met4 | same | r21 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | r21 |
| size | about 38,000 cells, LIVE_LABELS 384 to 512 | 22,695 cells with LIVE_LABELS = 512 (40% under the estimate); 29,568 placed with taps, scan, tree and repair | 57 cells added, 5 removed (22,746 cells in its reference netlist) | r21 |
| ECO disturbance | at most 150 cells added, 400 moved; macros, pins, grid and clock tree frozen | -- | 57 added, 5 removed, 0 moved, 0 resized; frozen check passes | r21 |
| power | reported | 117.2 mW, 91.2 mW of it in the macros, on the workload (estimate) | 117.2 mW (estimate) | r21 |

The SRAM macros have a typical timing view only. Their delays carry factors taken from the kit's cells (2.24
late and 0.55 early, 2.65 on their setup checks, run r16), and every slack, power and drop figure that passes
through them is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `seg`, one module per file |
| `tb/` | self-checking top-level testbench and the macros' simulation models |
| `model/` | bit-exact reference model, its labeling and statistics checks, the case generator |
| `tests/cases/` | generated test cases (stimulus and expected outputs) |
| `constraints/` | SDC for the functional (`func`) and scan-shift (`shift`) modes |
| `flow/` | layout flow: a small Tcl library and the block's setup, floorplan, pins, grid, placement, scan, clock, route, view and ECO scripts, the ECO's net search, and the views' make include |
| `tools/` | the tool-specific parts: make include, synthesis script, equivalence job, tool versions |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, hand-off views, abstract and SDC), the macro derate generator, the run excerpts and the sign-off configuration writer |
| `eco/` | the ECO revision's RTL and test changes, as patches |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Building and testing

The project needs the installed tool set of the `chip` machine: the `signoff` command (the project's
sign-off), Verilator 5, Yosys, OpenROAD with OpenSTA, KLayout, Magic and Netgen, Python 3 with numpy, GNU
patch, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`. The
sky130A kit must be in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, model checks, flow through global placement with its checks, equivalence of the placed netlist, early sign-off of the placed design |
| `make place` | synthesis, floorplan, scan and placement |
| `make final` | clock tree, routing, fill and GDS of the base revision |
| `make views` | the base revision's hand-off set in `build/seg/views` |
| `make eco` | the ECO revision on the routed base, with its hand-off set in `build/eco/views` |
| `make eco-equivalence` | proof of the ECO's reference and layout netlists against the patched RTL |
| `make macro-paths` | the worst macro launch and capture paths of both revisions, with the sign-off extraction |
| `make signoff-config` | writes the layout-derived lines of `signoff/*.toml` (power feed points, the ECO's removed cells) from the build |
| `make signoff` | both revisions from a clean checkout to GDS and views, then `signoff run` on `signoff/seg.toml` and `signoff/seg_eco.toml` and the project's own checks; `SIGNOFF_FLAGS=--release` makes it the release run |

`build/` holds every result and is never committed. The ECO's RTL and test changes are the patches in `eco/`,
which make applies to a copy in `build/eco/src`.

Each revision's hand-off set is rebuilt from a clean checkout with `make views` (base) and `make eco` (ECO
revision, which builds the base first): GDS, LEF abstract, slow and fast Liberty, netlist, slow and fast SPEF,
the resolved SDC of each mode and the pin order. The integration notes say which SDC goes with which view, and
`runs/excerpts/` holds the timing and IR-drop excerpts of both revisions from run r21.

## Status

Release 1.0 is **signed off**: run r21 (commit f0dd98b) gave SIGNOFF PASS with `--release` on `seg` and on
`seg_eco`, and all twenty project checks passed. `signoff/pending` is empty. The figures above come from that
commit; later commits change documents, run records and pictures only. CI (`.ci/run`, which calls `make ci`)
passed on a fresh clone of the same commit with an empty HOME.

Closed in release 1.0:

- specification, interface, integration notes and design review, with rows R, S, C and D; D1 to D8 come from
  the review of the closure: macro derates from the kit's cells, the spare flops clocked and on the chains,
  the clock tree measured against stated targets, in-range reads with a strict equivalence proof, the
  labeler's clock-gate check, the 4:1 die, the scan protocol, and both revisions built and signed off again;
- reference model with its labeling and statistics checks, and twelve bench runs that pass on the RTL and on
  both netlists from random starts, with the labeler's gated clock required to stop after every case;
- coverage (99.2% of lines, 98.5% of branches) and mutants (28 of 30, and 20 of 20 in control logic);
- equivalence of the netlists to the RTL, with no open value accepted; structure and clock-domain crossings;
- floorplan, pins, power grid, full scan (every flip-flop on a chain, spares included), clock trees and
  routing; timing in both modes at every corner, DRC, LVS, antennas, IR drop and power;
- the functional ECO of the requirements (the classifier's 64-row height rule and its override bit): a script
  on the routed base, proved equal to the patched RTL and signed off with the same limits and a frozen check;
- the hand-off views of both revisions, built from the sign-off extraction, with checks of their port timing
  against sign-off, of the abstract against the layout and of the SDCs in a plain timing session.

The RTL was frozen at 8a5f8f4 and changed after that only where a review asked: the merge rounding (C4) and
the in-range reads (D4). The die area has stayed at the area of the freeze.

Open, and listed:

- the clock tree is the builder's, with gate copies and double spacing on its upper levels. Two trunks of our
  own design, with the root at the pin, repeaters along the channel and taps by column, lost setup under the
  macro derates and were not adopted (run r17). The tree meets its stated targets (4.5 ns, 200 ps at ss), not
  the 100 ps that the specification once named;
- the macro derates apply the same factors at every corner and in both modes, which is pessimistic at tt, for
  hold at ss and for setup at ff; every slack through a macro rests on a typical view;
- two mutants survive the standard draws: the hold path of the merge hash register, whose held value is always
  overwritten before it is read, and bits 27:24 of the RECORDS read, which need 67 million output cycles
  (run r18);
- the register-by-register RTL comparison of sign-off leaves 22 registers to its random runs
  (`u_classifier.rec_header[9]` and `[10]`, `u_stats.child_hash[5]` to `[14]`, `u_stats.s2_key[0]` to `[9]`);
  the equivalence job proves them, and the labeler's `slot_dup` and `up_right` stay under a retimed entry,
  whose cause is a reversed pairing of a one-bit array (run r15);
- the four-state reset check on RTL misses a lost reset whose unknown value only reaches an `if` condition;
- the scan shift simulation keeps `scan_en` high through the reset between loads, and does not cover the
  capture cycle;
- the views' Liberty models are of the functional mode only;
- the merge rounding is pseudo-random on the merged record's far corner: shares were measured on the model's
  patterns and the review's case, not on layouts built against the hash.
- two options of the place-and-route tool that plain OpenROAD lacks stand in the layout scripts, where the
  project keeps to OpenROAD's commands: the clock tree's gate copies (`flow/seg/clock.tcl`) and the timing
  extraction of `flow/seg/route_detail.tcl` and `flow/seg/eco.tcl`. They belong in `tools/`; moving them
  changes flow files, which release 1.0 does not take after its run.

Flat timing across a hierarchy does not apply: `seg` is one flat level.
