# Haedus-SEG

Haedus-SEG is the image-region segmentation and tag-map block of a copier controller. It takes a scanned page
as an AXI4-Stream of 8-bit luminance pixels, two a cycle at 80 MHz, labels the page's 8-connected regions in
raster order, and sends each finished region as a classified record (text, halftone or photo) with its box and
counts. Alongside, it tags every 16x16-pixel block and smooths the tag map with a 3x3 majority vote. It is one
flat level on sky130hd with nine SRAM macros in a 4:1 strip.

![routed layout of the base revision](runs/pictures/seg_layout.png)

The ECO revision looks the same at this scale (`runs/pictures/seg_eco_layout.png`).

## Targets and results

Both revisions are built by `make signoff` from a clean clone. Figures are from run r14, a `make signoff` of
commit 08e61b7 (sign-off command 1.6d), which ended **SIGNOFF PASS** for the base revision and for the ECO
revision, with every project check passing. Run records are in `runs/`.

| target | specification | base revision | ECO revision | run |
|---|---|---|---|---|
| pixel clock, functional mode, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.5 ns, setup slack >= 0 | +1.340 ns | +0.941 ns | r14 |
| hold, 50 ps uncertainty, every corner and mode | slack >= 0 | +0.080 ns (ff) | +0.080 ns (ff) | r14 |
| register clock | 25 ns | met (in the figure above) | met | r14 |
| scan shift | 8 chains at 20 MHz (50 ns), full scan | setup +10.22 ns at ss; 8 chains (7 of 823-824 `clk_pix` flops, 1 of 467 `clk_reg`), shift simulation passes on every chain | same chains, setup +10.22 ns, shift simulation passes | r14 |
| throughput | 5,120-pixel lines at a 3,584-cycle pitch, no refused beat | 0 stall cycles over 32 lines | 0 stall cycles | r14 |
| port budgets | 5.6 ns pixel input, 6.25 ns outputs, 10 ns register port | held by the constraints; port skew 231 ps | held | r14 |
| static IR drop | <= 3% per rail, straps fed at the west and east edges | 1.21% (21.8 mV), estimate | 1.21% (21.8 mV), estimate | r14 |
| outline | 4:1 strip, 45% starting utilization | 4,988.24 x 1,264.80 um (3.94:1), 45.03% at start, 46.4% routed | same outline | r12, r14 |
| pins | west input, east outputs, south register and scan, none north | as specified (floorplan check passes) | frozen (frozen check passes) | r14 |
| layers | signals met1 to met4, met5 supply only | no signal above met4 | same | r14 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | 0 markers, LVS clean, no antenna violation | r14 |
| size | about 38,000 cells, LIVE_LABELS 384 to 512 | 22,842 cells with LIVE_LABELS = 512 (40% under the estimate); 30,262 placed with taps, scan and repair | 55 cells added, 6 removed | r12, r14 |
| ECO disturbance | at most 150 cells added, 400 moved; macros, pins, grid and clock tree frozen | -- | 55 added, 0 moved; frozen check passes | r14 |
| power | reported | 116.8 mW, 91.2 mW of it in the macros, on the workload (estimate) | 116.8 mW (estimate) | r14 |

The SRAM macros have a typical timing view only, so every slack, power and drop figure that passes through
them is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `seg`, one module per file |
| `tb/` | self-checking top-level testbench and the macros' simulation models |
| `model/` | bit-exact reference model, its labeling and statistics checks, the case generator |
| `tests/cases/` | generated test cases (stimulus and expected outputs) |
| `constraints/` | SDC for the functional (`func`) and scan-shift (`shift`) modes |
| `flow/` | layout flow: a small Tcl library and the block's setup, floorplan, pins, grid, placement, scan, clock, route and ECO scripts, and the ECO's net search |
| `tools/` | the tool-specific parts: make include, synthesis script, equivalence job, tool versions |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset) |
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
| `make route` | clock tree, routing, fill and GDS |
| `make views` | hand-off views of the base revision: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make eco` | the ECO revision on the routed base, with its views in `build/eco/views` |
| `make eco-equivalence` | proof of the ECO's reference and layout netlists against the patched RTL |
| `make signoff` | both revisions from a clean checkout to GDS, then `signoff run` on `signoff/seg.toml` and `signoff/seg_eco.toml` and the project's own checks |

`build/` holds every result and is never committed. The ECO's RTL and test changes are the patches in `eco/`,
which make applies to a copy in `build/eco/src`.

## Status

Both revisions are **signed off**: run r14 (commit 08e61b7) gave SIGNOFF PASS on `seg` and on `seg_eco`, and
every project check passed. `signoff/pending` is empty. The figures above come from that commit; later commits
change documents, run records, the layout pictures and the picture rule of the Makefile only.

Closed:

- specification, interface, integration notes and design review, including rows C1 to C6 of the second review
  of the plan: five cases held as specified, and C4 (merge truncation) was fixed by the merge rounding in the
  specification, the model and the RTL;
- reference model with its labeling and statistics checks, and twelve bench runs that pass on the RTL and on
  both netlists from random starts;
- coverage (99.2% of lines, 98.5% of branches) and mutants (28 of 30, and 19 of 20 in control logic);
- equivalence of the netlists to the RTL, structure, clock-domain crossings;
- floorplan, pins, power grid, scan, clock trees and routing; timing in both modes at every corner, DRC, LVS,
  antennas, IR drop and power;
- the functional ECO of the requirements (the classifier's 64-row height rule and its override bit): a script
  on the routed base, proved equal to the patched RTL and signed off with the same limits and a frozen check.

The RTL was frozen at 8a5f8f4 and changed after that only for the merge rounding that review case C4 asked
for; the outline did not change.

Weaknesses found and listed:

- the four-state reset check on RTL misses a lost reset whose unknown value only reaches an `if` condition,
  which the simulator takes as false;
- the four spare flip-flops are on no scan chain (the ECO did not use them);
- the resolver's read ring and the labeler's translation slots are indexed by 3-bit counters over arrays of
  five and seven entries; the equivalence job treats a read past the end as don't-care, and whether such a
  state is reachable was not analysed;
- 20 of the labeler's slot registers are judged by random runs rather than by proof in the register-by-register
  RTL comparison (they are proved by the equivalence tool);
- three mutants survive the standard draws (run r14): one inverts the hold path of the merged record's hash
  register, which is read only in the cycle after it is loaded; one changes bits 27:24 of the RECORDS read,
  which stay 0 below 16.7 million records; one keeps the labeler's clock gate open, which only costs power;
- the merge rounding is pseudo-random on the merged record's far corner: shares were measured on the model's
  patterns and the review's case (0.3% worst), not on layouts built against the hash;
- the ECO's frozen check lists by name the six base cells that the change removes, so a new base netlist needs
  that list renewed.

Flat timing across a hierarchy does not apply: `seg` is one flat level.
