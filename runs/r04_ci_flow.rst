r04: CI flow from a clean build
===============================

``make ci-flow`` ran from an empty build folder on the RTL of commit 8a5f8f4 in 4 min
28 s on 8 threads: synthesis, floorplan, placement, the placed-design checks, the two-step
proof, ``scripts/check_floorplan.tcl`` and the early sign-off on the placed DEF.

- Synthesis: 22,340 cells, 6,218 registers, 2,715,909 um2 with the macros.
- Floorplan: core 4,968.00 x 1,243.04 um (6.175 mm2), die 4,988.24 x 1,264.80 um,
  44.97% at start and 45.60% with scan flops.
- Checks: no unconstrained endpoint, no constraint that matches nothing, every macro
  legal, every supply pin on the grid.
- Proof: equivalent in both steps.
- Floorplan and scan targets: met.
- Early sign-off: lock, exceptions, sdc, constrained and the tap rule pass
  (SIGNOFF PARTIAL). Its note: ``scan_en`` and ``scan_mode`` are timed by a maximum
  delay alone.

``make views pictures`` then finished the pass in 63 s.

===============  ========  ========  =========
Stage            WNS (ns)  TNS (ns)  Hold (ns)
===============  ========  ========  =========
placement        +0.576    0         +0.261
clock tree       +1.213    0         +0.102
global route     +1.041    0         +0.075
routed           +1.056    0         +0.101
===============  ========  ========  =========

Worst setup endpoints at placement (``clk_pix``, ideal clock):

=========================================  =========================================  ==========
Start                                      End                                        Slack (ns)
=========================================  =========================================  ==========
``m_rec_tready`` (port, 6.25 ns)           ``u_rec_out.rec_ready``                    +0.58
``u_classifier.halftone_share[1]``         ``u_classifier.rec_header[9]``             +0.70
``u_tagger.u_pass.bit_index[1]``           ``u_tagger.u_pass.text_full[15]``          +0.82
``u_tagger.u_pass.bit_index[2]``           ``u_tagger.u_pass.background_full[15]``    +0.82
``u_stats.s1_x[0]``                        ``u_stats.s2_key[0]``                      +0.86
=========================================  =========================================  ==========

The first row breaks the plan's rule that every port meets a flop with no logic between:
``m_rec_tready`` passes through logic before ``u_rec_out.rec_ready``.

The ``clk_pix`` tree has 3.66 to 3.83 ns of latency and 170 ps of skew, ``clk_reg``
1.53 to 1.55 ns and 12 ps. Routing ended with no overflow, no violation and no antenna
fault. Not run: the whole sign-off (timing with the kit's extraction, power and IR drop,
DRC, LVS).
