# Haedus-SEG

Haedus-SEG is the image-region segmentation and tag-map block of a copier controller. It takes a scanned page
as an AXI4-Stream of 8-bit luminance pixels, two a cycle at 80 MHz, labels the page's 8-connected regions in
raster order, and sends each finished region as a classified record (text, halftone or photo) with its box and
counts. Alongside, it tags every 16x16-pixel block and smooths the tag map with a 3x3 majority vote. It is one
flat level on sky130hd with nine SRAM macros in a 4:1 strip.

![placed layout](runs/pictures/seg_layout.png)

## Targets and results

Figures are from run r10, a `make signoff` from a clean clone of commit e932f99 (RTL 8a5f8f4, sign-off
command 1.6d), which ended **SIGNOFF PASS** with every project check passing. Run r09 (commit 1f1507c, the
same layout) gave the same figures. Run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock, functional mode, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.5 ns, setup slack >= 0 | +1.103 ns | r10 |
| hold, 50 ps uncertainty, every corner and mode | slack >= 0 | +0.080 ns (ff) | r10 |
| register clock | 25 ns | met (in the figure above) | r10 |
| scan shift | 8 chains at 20 MHz (50 ns), full scan | setup +10.31 ns at ss; 8 chains (7 of 821-822 `clk_pix` flops, 1 of 467 `clk_reg`), shift simulation passes on every chain | r10 |
| throughput | 5,120-pixel lines at a 3,584-cycle pitch, no refused beat | 0 stall cycles over 32 lines | r10 |
| port budgets | 5.6 ns pixel input, 6.25 ns outputs, 10 ns register port | held by the constraints; port skew 196 ps | r10 |
| static IR drop | <= 3% per rail, straps fed at the west and east edges | 1.21% (21.8 mV), estimate | r10 |
| outline | 4:1 strip, 45% starting utilization | 4,988.24 x 1,264.80 um (3.94:1), 44.97% at start, 46.4% routed | r04, r10 |
| pins | west input, east outputs, south register and scan, none north | as specified (floorplan check passes) | r10 |
| layers | signals met1 to met4, met5 supply only | no signal above met4 | r10 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, no antenna violation | r10 |
| size | about 38,000 cells, LIVE_LABELS 384 to 512 | 22,331 cells with LIVE_LABELS = 512 (41% under the estimate); 29,173 placed with taps, scan and repair | r10 |
| power | reported | 117.3 mW on the workload, 91.2 mW of it in the macros (estimate) | r10 |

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
| `flow/` | layout flow: a small Tcl library and the block's setup, floorplan, pins, grid, placement, scan, clock, route and ECO scripts |
| `tools/` | the tool-specific parts: make include, synthesis script, equivalence job, tool versions |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Building and testing

The project needs the installed tool set of the `chip` machine: the `signoff` command (the project's
sign-off), Verilator 5, Yosys, OpenROAD with OpenSTA, KLayout, Magic and Netgen, Python 3 with numpy, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`. The sky130A kit must
be in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, model checks, flow through global placement with its checks, equivalence of the placed netlist, early sign-off of the placed design |
| `make place` | synthesis, floorplan, scan and placement |
| `make route` | clock tree, routing, fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/seg.toml` and the project's own checks |

`build/` holds every result and is never committed.

## Status

The base revision is **signed off**: run r10 (commit e932f99) gave SIGNOFF PASS (30 checks passed; frozen,
rebuilt, levels and faults do not apply) and every project check passed (floorplan, scan shift on the routed
netlist, four-state reset on the RTL and both netlists, and the self-test of each). `signoff/pending` is empty.
The RTL is frozen at 8a5f8f4. Commits after e932f99 change documents and run records only.

Closed:

- specification, interface, integration notes and design review (every finding with its fix and covering run);
- reference model with its labeling and statistics checks, and twelve bench runs that pass on the RTL and on
  both netlists from random starts;
- coverage (99.2% of lines, 98.5% of branches) and mutants (29 of 30, and 19 of 20 in control logic; a second
  draw 26 of 30 and 17 of 20);
- equivalence of the netlists to the RTL, structure, clock-domain crossings;
- floorplan, pins, power grid, scan, clock trees and routing; timing in both modes at every corner, DRC, LVS,
  antennas, IR drop and power.

Open:

- the functional ECO of the requirements (the classifier's height rule and its override flag) has not started.

Weaknesses found and listed:

- the four-state reset check on RTL misses a lost reset whose unknown value only reaches an `if` condition,
  which the simulator takes as false;
- the four spare flip-flops kept for the ECO are on no scan chain until an ECO uses them;
- the resolver's read ring and the labeler's translation slots are indexed by 3-bit counters over arrays of
  five and seven entries; the equivalence job treats a read past the end as don't-care, and whether such a
  state is reachable was not analysed;
- 20 of the labeler's slot registers are judged by random runs rather than by proof in the register-by-register
  RTL comparison (they are proved by the equivalence tool).

Flat timing across a hierarchy does not apply: `seg` is one flat level.
