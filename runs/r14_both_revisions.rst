r14: make signoff of both revisions
===================================

``make signoff`` from a clean clone of commit 08e61b7, with an empty build folder and eight threads. It built the
base revision to GDS and views, the ECO revision on the routed base, ran the sign-off command on
``signoff/seg.toml`` and ``signoff/seg_eco.toml``, and then every project check. It took 99 min, about 46 min
for each sign-off run and most of that in the kit's DRC deck. The report's lines are in
``runs/excerpts/r14_signoff.txt``.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       9 of 9 items passed
           note: placement: frozen.except allows 6 changes
   SIGNOFF PASS seg_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  check-eco-nets-selftest
   PASS  check-eco-scan-shift
   PASS  check-eco-xprop
   PASS  eco-equivalence
   make signoff: no check failed

Every project check passed: the floorplan check, the scan shift through all eight chains of both routed
netlists, the four-state reset check on the RTL and netlists of both revisions, the ECO net search's refusal of
a broken netlist, the ECO's equivalence job, and the self-test of each base check.

=================================  ====================  ====================
figure                             base                  ECO
=================================  ====================  ====================
setup slack, func, ss              +1.340 ns             +0.941 ns
hold slack, worst (ff)             +0.080 ns             +0.080 ns
setup slack, shift, ss             +10.221 ns            +10.221 ns
clock latency, skew                3.69 ns, 387 ps       3.69 ns, 387 ps
port skew                          231 ps                231 ps
power, workload                    116.75 mW             116.75 mW
macro power                        91.2 mW               91.2 mW
static IR drop                     1.21%, 21.8 mV        1.21%, 21.8 mV
DRC markers, router violations     0, 0                  0, 0
utilization, placed cells          46.43%, 30,262        46.44%, 30,311
cells added, removed, moved        --                    55, 6, 0
coverage, lines and branches       99.2%, 98.5%          99.2%, 98.5%
mutants, all and control           28 of 30, 19 of 20    28 of 30, 19 of 20
=================================  ====================  ====================

The register-by-register RTL comparison rests 22 (base) and 23 (ECO) of 19,406 compare points on random
cycles, among them the class flops behind the multipliers and the merge's hash register. The equivalence job
proves both layouts equal to their RTL in full (runs r12 and r13).

Not judged here: density after fill, and the insides of the SRAM macros, which are the kit's black boxes. The
macros have typical timing views only, so slack, power and drop through them are estimates.
