r10: make signoff at the final bench
====================================

``make signoff`` from a clean clone of commit e932f99, with an empty build folder. It differs from r09 only in
the bench cases and the reset sequence added by f2dd99f and in documents, so it repeats the whole sign-off with
the twelve runs as they now stand: their gate-level runs on both netlists, coverage and mutants included. The
report's lines are in ``runs/excerpts/r10_signoff.txt``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 730 s
   PASS  rtl          7 of 7 items passed, 808 s
           note: not a full proof: 12 of 19361 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff: no check failed

The six project checks passed with it: the floorplan check, the scan shift through all eight chains of the
routed netlist, the four-state reset check on the RTL and both netlists, and the self-test of each. The run took
51 min 37 s, 46 min of it in the sign-off command and most of that in the kit's DRC deck.

The layout is the same as r09's (same RTL and flow, byte-identical netlist and DEF), so every layout figure
repeats:

=================================  =============
figure                             value
=================================  =============
setup slack, func, ss              +1.103 ns
hold slack, worst (ff)             +0.080 ns
setup slack, shift, ss             +10.315 ns
clock latency, skew                3.60 ns, 342 ps
port skew                          196 ps
clock slew at typical              108 ps
power, workload                    117.3 mW (macros 91.2 mW)
static IR drop                     1.21%, 21.8 mV
DRC markers                        0
utilization                        46.4%
placed cells                       29,173
=================================  =============

Not judged here: density after fill, and the insides of the SRAM macros, which are the kit's black boxes. The
macros have typical timing views only, so slack, power and drop through them are estimates.
