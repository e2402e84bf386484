r12: the base revision after the review changes
===============================================

``make views`` at commit d5d0e45: the RTL with the merge rounding (commits a7b4d67 and 8d16425) and the
cell-forming assertion, through the unchanged flow to GDS, then the sign-off command's bench, size, placement,
routing, timing and power checks with ``--record`` (``runs/signoff.csv``). The whole sign-off is run r14.

The rounding added a 15-bit hash register, its two constant multipliers and a second adder for each of the
three counts. Synthesis went from 22,331 to 22,842 cells. The floorplan script sized the core from the netlist,
so the first pass came out 4.14 um wider than the outline fixed at RTL freeze (die 4,992.38 x 1,264.80 um).
The core is now taken from the freeze, 4,968.00 x 1,243.04 um, and the start utilization is 45.03%.

=================================  ===================  ===================
figure                             r10 (RTL 8a5f8f4)    r12
=================================  ===================  ===================
synthesized cells                  22,331               22,842
die                                4,988.24 x 1,264.80  4,988.24 x 1,264.80
utilization at start, routed       44.97%, 46.4%        45.03%, 46.8%
worst slack, placement             --                   +1.084 ns
worst slack, routed (flow)         +0.963 ns            +1.221 ns
hold, routed (flow)                +0.100 ns            +0.095 ns
global route overflow              0                    0
detailed route violations          0                    0
=================================  ===================  ===================

The routed figures of the flow now come from the detailed route's own extraction (commit 1ff31d9); until then
the stage report repeated the global route's estimates. The worst routed path is now the statistics' record
arithmetic, which the rounding lengthened (``u_stats.s3_record[67]``, +1.22 ns), and the new hash register
follows at +1.31 ns:

.. code-block:: text

   u_stats.s3_record[67]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   15.27   14.05    1.22 (MET)
   u_stats.child_hash[14]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   15.37   14.06    1.31 (MET)

The sign-off figures of this layout are in run r14.
