r08: first whole sign-off
=========================

``signoff run signoff/seg.toml -j 8`` on the routed design of r04 (RTL 8a5f8f4, netlist synthesized at
23:44), taken as a snapshot into a clean clone so that the flow could go on. It took 51 minutes, 3,048 s of it
in the kit's DRC deck. The report's lines are in ``runs/excerpts/r08_signoff.txt``.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 20 pins over; worst rebuffer4535/A 0.9628 ns (at most 0.75)
   FAIL  slack        43 of 48 items passed
         fail recovery/shift/ss_100C_1v60: -2.4803 ns, rst_reg_n to u_sync.u_status_ack_sync.stage[0]/RESET_B
         fail removal/shift/ss_100C_1v60: -0.13082 ns, rst_pix_n to u_sync.u_pix_reset.stage[0]/RESET_B
   FAIL  rtl          5 of 6 items passed
         fail registers: 20 of 6249 registers' next states differ from the RTL: u_labeler.slot_dup[0] ...
   ERROR record       runs/signoff.csv has no row for seg
   PASS  drc, lvs, routing, antenna, grid, ir, power, placement, macros, clocks, corners, parasitics, sdc,
         constrained, exceptions, crossings, structure, equiv, size, gatesim, coverage, mutants, bench, design,
         goals, lock

Figures of the run:

=================================  =============
figure                             value
=================================  =============
setup slack, func, ss              +1.277 ns
hold slack, func, ff               +0.131 ns
setup slack, shift, ss             -2.480 ns
clock latency, skew                3.62 ns, 326 ps
port skew                          209 ps
clock slew at typical              109 ps
power, workload                    117.4 mW (macros 91.2 mW)
static IR drop                     1.21%, 21.8 mV
DRC markers                        0
utilization                        46.6%
wire length                        1.70 m
=================================  =============

Diagnosis and fixes:

- Shift-mode slack: in scan mode both resets go straight to the flip-flops, and the reset that joins the two
  domains (it clears both ends of every handshake) reached ``clk_reg`` flip-flops from ``rst_pix_n`` under the
  12.5 ns crossing bound, with a 3.8 ns clock tree in the way. The tester holds both resets inactive while it
  shifts, so the shift constraints now say so by case analysis. The functional mode still times every reset
  path.
- Slew: 20 pins of repeaters on long nets stand at 0.96 ns under the sign-off extraction, against the
  constraints' 0.75 ns. The flow repaired them on its own, lighter, parasitics. The next run repairs with the
  sign-off extraction's margin.
- rtl: the equivalence tool proves the netlist equal to the RTL, and the bench passes on both netlists from
  random starts, while the register-by-register comparison differs on the labeler's translation-slot
  registers. These are listed as restructured, so that what they feed is judged on random runs.
- record: the run table of the sign-off command is written by the next whole run with ``--record``.

IR drop at 1.21% with the straps fed only at the west and east ends closes review finding R5: the grid
derived in the specification holds the drop to well under half the 3% limit, with the macros at their stated
power. Power and drop rest on the macros' typical-only views and are estimates.
