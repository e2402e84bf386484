r02: first pass to GDS
======================

``make views`` on the RTL of r01 took the design through floorplan, scan, placement,
clock tree, routing, GDS merge and the hand-off views.

Floorplan
---------

The core came out at 4,959.26 x 1,240.32 um (6.151 mm2) in a 4,979.50 x 1,262.08 um die,
at 44.98% utilization with the synthesized cells, taps and macros, and 45.60% after the
flops became scan flops. The floorplan found port 1 in use on the histogram, equivalence
and three statistics RAMs, which therefore stand 40.8 um off their core edge; the other
four are flush with it.

The first floorplan stopped because the statistics RAMs then stood in a generate loop
(``u_stats.g_ram[0].u_stat_ram``) rather than under the planned names. The slot table was
widened for that, and set back to the planned ``u_stat_ram0`` to ``u_stat_ram2`` once the
RTL took them (r03).

Placement and clock tree
------------------------

Scan stitching made seven ``clk_pix`` chains of 795 or 796 flops and one ``clk_reg`` chain
of 467, in proportion to the domains' 5,568 and 467 flops. Seventy spare cells stand beside
the 199 cells of ``u_classifier``.

===============  ========  ========  =========
Stage            WNS (ns)  TNS (ns)  Hold (ns)
===============  ========  ========  =========
placement        +0.484    0         +0.275
clock tree       +0.842    0         +0.102
global route     +0.872    0         +0.062
routed           +0.957    0         +0.104
===============  ========  ========  =========

The ``clk_pix`` tree has 4.38 to 4.48 ns of latency and 102 ps of skew over the strip,
``clk_reg`` 1.51 to 1.53 ns and 19 ps.

Routing
-------

The first routing run stopped at the placement check after fill: 78 fill cells abutted the
tie cells, whose padding of one site keeps other cells off them for a poly spacing rule.
The padding is now cleared before fill, which does not touch that rule. The global route
then ended with no overflow (6.45% of the met1 to met4 capacity used), the detailed route
with no violation, and the antenna check with none after 43 diodes and 341 jumpers.

Not checked here: sign-off timing with the kit's extraction, IR drop, DRC and LVS.
