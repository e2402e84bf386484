r09: sign-off closure and the first make signoff
================================================

We took the three open classes of r08 to closure and ran ``make signoff`` once from a fresh clone of
main at 1f1507c (RTL 8a5f8f4, empty build folder, the locked files copied beside it). The target
synthesized, laid out, streamed the GDS and wrote the views, then ran ``signoff run signoff/seg.toml -j 8``
and the project's own checks one after another. It took 50 minutes: 80 s from RTL to views, 45 minutes in
the sign-off command (2,689 s of it up to the end of the kit's DRC deck) and 4 minutes in the project's
checks. No process held more than 9.4 GB. The verdict was SIGNOFF PASS, every project check passed and the
target exited 0, so ``signoff/pending`` stays empty. The clone's netlist and final DEF were byte for byte
those of the working build.

Slew
----

r08 found 20 pins over the constraints' 0.75 ns at ss, in both modes::

    fail slew/func/ss_100C_1v60: 20 pins over; worst rebuffer4535/A 0.9628 ns (at most 0.75)
    fail slew/shift/ss_100C_1v60: 20 pins over; worst rebuffer4535/A 0.9628 ns (at most 0.75)

All 20 lie on the repeater tree that setup repair built for ``scan_en`` after the clock tree. Sixteen are
the pins of one net, where an ``inv_4`` (``rebuffer4668``) drives 15 repeater inputs through 0.23 pF, and four
are those of a net where an ``inv_2`` drives 0.11 pF. We reproduced the figures exactly by extracting r08's DEF with the
kit's slow rules and the via resistances that sign-off uses, and timing it with the functional constraints.

The flow ran its slew and load repair only at placement. Repeaters that setup and hold repair added later
were held to the limit only by those repairs, on estimated wires, while sign-off extracts the detailed routes with the kit's slow rules, which give
about a tenth more capacitance. The route stage now repairs slew and load with 20% of each limit in hand,
once after the setup repair on global routes and once after the last hold repair before the detailed
route. At the end of that stage the flow also extracts the routed design with the kit's slow rules and via
values and lists every slew, load and fanout miss in ``5_route.electrical.rpt``, so that a miss shows before
sign-off.

The margin repair found 2 slew and 3 load misses on global routes (6 buffers, 2 cells resized) and 4 slew
misses before the detailed route (6 cells resized). Those changes cost setup slack: at sign-off extraction
the functional worst slack at ss fell from +1.38 ns on the build without the margin to +1.10 ns.

=====================================  ===================  ====================
Slew at ss, sign-off extraction        r08 (no margin)      r09 (20% margin)
=====================================  ===================  ====================
pins over 0.75 ns                      20                   0
worst pin                              0.963 ns             0.636 ns
worst pin's place                      ``scan_en`` tree      ``scan_in[2]`` input
setup slack, func, ss                  +1.277 ns            +1.103 ns
=====================================  ===================  ====================

The worst pin of r09 is the port buffer of ``scan_in[2]``, which hold repair turned into a delay cell and
which drives a scan input and three antenna diodes. The build without the margin also stayed under the
limit (0.636 ns), because the shift-mode hold change of r08 built a different ``scan_en`` tree. The margin is
kept because the miss of r08 depended on how that tree came out.

Shift-mode resets and the labeler's registers
---------------------------------------------

The shift constraints now hold both resets inactive by case analysis, and slack passes in both modes at all
three corners (42 of 42 items). The register comparison of ``rtl`` passes with the labeler's slot registers
listed as restructured, 7 of 7 items.

Run
---

The report's lines are in ``runs/excerpts/r09_signoff.txt``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2689 s
   PASS  record       21 of 21 items passed
   SIGNOFF PASS seg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  check-floorplan
   PASS  check-floorplan-selftest
   PASS  check-scan-shift
   PASS  check-scan-shift-selftest
   PASS  check-xprop
   PASS  check-xprop-selftest

``runs/signoff.csv`` was written by ``signoff run signoff/seg.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc --record`` on the working build of the
same commit, and the whole run's ``record`` check passed all 21 items, with each of the 19 figures equal to
the recorded one. The four-state check ran
on the RTL, the synthesized netlist and the routed netlist, and the scan shift on the routed netlist.

Figures of the run:

=================================  ==========================  =====================
figure                             r08                         r09
=================================  ==========================  =====================
setup slack, func, ss              +1.277 ns                   +1.103 ns
setup slack, shift, ss             -2.480 ns (reset recovery)  +10.315 ns
hold and removal, worst            -0.131 ns (shift, ss)       +0.080 ns (ff)
clock latency, skew                3.62 ns, 326 ps             3.60 ns, 342 ps
port skew                          209 ps                      196 ps
clock slew at typical              109 ps                      108 ps
power, workload                    117.4 mW                    117.3 mW (macros 91.2)
static IR drop                     1.21%                       1.21%, 21.8 mV
DRC markers, router violations     0, 0                        0, 0
placed cells, utilization          32,373, 46.6%               29,173, 46.4%
wire length                        1.70 m                      1.68 m
=================================  ==========================  =====================

Not judged here: density rules after fill (no fill is drawn) and the SRAM macros' insides (the kit's black
boxes). The macros have typical views only, so every slack, power and drop figure through them is an
estimate.
