# Haedus-SEG

Haedus-SEG is the image-region segmentation and tag-map block of a copier controller. It takes a scanned page
as an AXI4-Stream of 8-bit luminance pixels, two a cycle at 80 MHz, labels the page's 8-connected regions in
raster order, and sends each finished region as a classified record (text, halftone or photo) with its box and
counts. Alongside, it tags every 16x16-pixel block and smooths the tag map with a 3x3 majority vote. It is one
flat level on sky130hd with nine SRAM macros in a 4:1 strip.

![placed layout](runs/pictures/seg_layout.png)

## Targets and results

Figures are from the whole sign-off of run r08 (RTL 8a5f8f4 with the layout of run r04, sign-off command
1.6d), except where another run is named. Run records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock, functional mode, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.5 ns, setup slack >= 0 | +1.277 ns | r08 |
| hold, 50 ps uncertainty, ff and ss | slack >= 0 | +0.131 ns functional; -0.131 ns in shift (reset removal, constraint fixed since) | r08 |
| register clock | 25 ns | met (included above) | r08 |
| scan shift | 8 chains at 20 MHz, full scan | 8 chains (7 x 821-822 `clk_pix`, 1 x 467 `clk_reg`), shift simulation passes on every chain | r04, own check |
| throughput | 5,120-pixel lines at a 3,584-cycle pitch, no refused beat | 0 stall cycles over 32 lines | r07 |
| port budgets | 5.6 ns pixel input, 6.25 ns outputs, 10 ns register port | constraints held to them (sdc, constrained: pass) | r08 |
| static IR drop | <= 3% per rail, straps fed at the west and east edges | 1.21% (21.8 mV), estimate | r08 |
| outline | 4:1 strip, 45% starting utilization | 4,988.24 x 1,264.80 um (3.94:1), 44.97% at start, 46.6% routed | r04, r08 |
| pins | west input, east outputs, south register and scan, none north | as specified (floorplan check passes) | r04 |
| layers | signals met1 to met4, met5 supply only | no signal above met4 (routing check passes) | r08 |
| DRC, LVS, antennas | clean | 0 markers, LVS pass, 0 antenna violations | r08 |
| size | about 38,000 cells, LIVE_LABELS 384 to 512 | 22,340 cells with LIVE_LABELS = 512 (41% under the estimate) | r04 |
| power | reported | 117.4 mW on the workload, 91.2 mW of it in the macros (estimate) | r08 |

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

The design is **not signed off**. The last whole sign-off (r08) ended SIGNOFF FAIL with 26 checks passing.

Closed:

- specification, interface, integration notes and design review (every finding with its fix and covering run);
- reference model, its labeling and statistics checks, and twelve bench runs that pass on the RTL and on both
  netlists (gate simulation from random starts);
- coverage (99.2% of lines, 98.4% of branches) and mutants (29 of 30, 19 of 20 in control logic);
- equivalence of the netlists to the RTL, structure and clock-domain crossings;
- floorplan, pins, power grid, scan, clock trees and routing; DRC, LVS, antennas, IR drop and power;
- RTL freeze at 8a5f8f4, with the outline stated in the specification.

Open (see `signoff/pending` and the run records):

- slew: 20 repeater pins at 0.96 ns against the constraints' 0.75 ns under the sign-off extraction (r08); the
  route stage now repairs with a margin, not yet confirmed by a whole run;
- shift-mode reset recovery and removal (r08, -2.48 ns): the shift constraints now hold both resets inactive,
  not yet confirmed by a whole run;
- the register-by-register RTL comparison differs on 20 of the labeler's slot registers, which the
  equivalence tool proves; they are now judged on random runs, not yet confirmed by a whole run;
- the sign-off command's own run table (`runs/signoff.csv`) is not yet recorded;
- the functional ECO of the requirements has not started.

Weaknesses found and not yet answered:

- a second mutant draw (`--seed 2`, outside CI) catches 24 of 30 over all modules;
- the four-state reset check on RTL misses a lost reset whose unknown value only reaches an `if` condition,
  which the simulator takes as false;
- the four spare flip-flops kept for the ECO are on no scan chain;
- the resolver's five-word read ring and the labeler's slot index can be read past their arrays' ends in
  states the bench does not reach, which the equivalence job treats as don't-care.

Flat timing across a hierarchy does not apply: `seg` is one flat level.
