r20: both revisions after the closure review
============================================

We rebuilt both revisions with every change that design review rows D1 to D7 asked for and ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8`` in the working build folder, at commit
8318ec4, whose ECO configuration lists the removed cells that ``make signoff-config`` wrote from the net
search. The base revision passed.
The ECO revision failed one check, the fix landed in commit 2525b1e, and the release run r21 is the first
whole sign-off of the fixed ECO.

What changed since r14
----------------------

- RTL: three array reads in range (r15). The synthesized netlist has 22,695 cells (22,842 in r14).
- Constraints: the SRAM macros' derates from the kit's cells, 2.24 late and 0.55 early on delays and 2.65 on
  their setup checks (r16).
- Floorplan: the die is 4:1 at the frozen area, 5,015.84 x 1,253.92 um, at 45.18% starting utilization.
- Placement: the four spare flip-flops are clocked and on the chains. The chains hold 824 or 825 ``clk_pix``
  flops (chains 0 to 6) and 467 ``clk_reg`` flops (chain 7), 6,237 in all, and the floorplan check counts every
  flop of the netlist.
- Clock tree: the builder may copy a clock gate, and the upper levels have double spacing (r17). One gate copy
  was made.
- Bench: the labeler's gated clock must stop after every case (r18). Scan shift keeps to the scan protocol.
- Views: per-corner SPEF and Liberty, resolved SDC for both modes, and an abstract with the met5 straps as
  pins (r19).

Base revision
-------------

SIGNOFF PASS, 29 checks passed (drc took 1,839 s of the 31 minutes).

================================  =====================  =====================
figure                            r14 (base)             r20 (base)
================================  =====================  =====================
setup, func, ss                   +1.340 ns              +1.854 ns
hold, worst (ff)                  +0.080 ns              +0.078 ns
setup, shift, ss                  +10.22 ns              +10.153 ns
hold, shift, ff                   --                     +0.078 ns
clk_pix sinks at ss (derated)     3.69 ns, 387 ps skew   3.885 to 4.057 ns, 172 ps
clk_pix mean at port registers    --                     3.598 ns ss, 1.361 ns ff
clock skew (sign-off's figure)    --                     317 ps
port skew, clk_pix at ss          231 ps                 148 ps
utilization, routed               46.4%                  46.7%
placed cells                      30,262                 29,568
IR drop, VDD / VSS                1.21%                  1.17% / 1.23% (22.1 mV)
power, workload                   116.75 mW              117.2 mW (91.2 in the macros)
DRC, LVS, antennas                clean                  clean
coverage, lines / branches        99.24% / 98.50%        99.24% / 98.51%
mutants, all / control            28 of 30 / 19 of 20    28 of 30 / 20 of 20
================================  =====================  =====================

The clock tree report's 172 ps is the spread of late arrivals with derates over every register and macro
clock pin. Sign-off's clock skew figure of 317 ps is its own measure over clock paths and is not bounded by a
limit. The worst setup path is ``u_stats.s2_hit3`` to ``u_stats.s3_record[91]``. The rtl check proves
6,242 of 6,264 registers and leaves 22 to its 64 random runs of 20,000 cycles, with no difference:
``u_classifier.rec_header[9]`` and ``[10]``, ``u_stats.child_hash[5]`` to ``[14]`` and ``u_stats.s2_key[0]``
to ``[9]``. The equivalence job proves them.

Macro paths
-----------

``make macro-paths`` reports the worst paths launched at or captured by a macro with the sign-off extraction.
Slacks in ns, functional mode:

=======================================================================  ======  ======
path                                                                     base    ECO
=======================================================================  ======  ======
setup at ss, launch: ``u_stat_ram2`` ``dout1[23]`` to ``p1_rdata[23]``   +2.473  +2.474
setup at ss, capture: ``u_labeler.slot_state[2][0]`` to ``u_eq_ram``     +2.330  +2.330
``addr1[4]``
hold at ff, capture: ``u_cells.write_data[29]`` to ``u_pair_ram``        +0.179  +0.179
``din0[29]``
hold at ff, launch: ``u_eq_ram`` ``dout0[3]`` to ``p0_rdata[3]``         +6.426  +6.426
=======================================================================  ======  ======

In the shift mode the same launch path has +21.223 ns at ss. Against the r14 layout with the new derates
(run r16) the worst launch is 65 ps better and the worst capture 281 ps worse; both have more than 2.3 ns.

ECO revision
------------

SIGNOFF FAIL on one check, every other check passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 134 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst eco_override_hold_cell/B 0.7644 ns (at most
           0.75), _22903_/B2 0.7644 ns (at most 0.75)

The change's hold gate for the override bit loads the override flop's output, which already runs to four
header muxes and a scan input. The extra pin and wire took that net 14 ps over the limit at ss. The ECO
script now estimates the slew on every base net that the change loads, after the new cells reach their
targets. Where the estimate passes the limit less the flow's 20% slew margin (0.60 ns), a buf_2 placed at
the driver takes the new loads. On this net the estimate was 0.744 ns, so one buffer was added (commit
2525b1e). On that layout sign-off's electrical, frozen, equiv and slack checks passed:

================================  =====================  =====================
figure                            r20 ECO                with the buffer
================================  =====================  =====================
cells added / removed / moved     56 / 5 / 0             57 / 5 / 0
setup, func, ss                   +1.409 ns              +1.407 ns
hold, worst                       +0.078 ns              +0.078 ns
worst slew at ss                  0.764 ns (7 pins)      under 0.75 ns
================================  =====================  =====================

The ECO's worst setup path is the new class input, ``u_classifier.halftone_share[3]`` to
``u_classifier.rec_header[9]``. The net search found no net that carries the halftone share test alone in
this netlist and made it from two fan-in nets with one and2, as its new rule allows.

Project checks
--------------

Of the twenty project checks, nineteen passed, among them the new view, abstract and hand-off SDC checks of
both revisions and the floorplan check with its full flop count. ``eco-equivalence`` failed: its layout
step ended without an answer, naming the clock gate ``u_resolver.u_gate.u_cell`` as a register
without a partner (the lines are in ``tools/log_excerpts.rst``).

The layout step paired registers by name, and the clock tree's copy of the resolver's gate has no partner in
the synthesized netlist. The base's own equivalence job proves the placed netlist, from before the tree, so
it did not meet the copy. The layout step now lets a register be copied rather than pairing registers one to
one (commit 140e5ff). The routed ECO netlist then proved equal in 6 s, and the whole job passed on both
ECO netlists and on the base's placed netlist. The ECO loop of ``make signoff`` had rebuilt the ECO with the
slew buffer by then, since its script had changed, so the checks after ``check-eco-xprop`` ran on that
layout.

``make signoff`` took 77 min 38 s on 8 threads, with both sign-off runs at ``-j 8``.

Not run
-------

The whole sign-off of the ECO with the buffer, and the project checks before ``check-views`` on it, were not
run here; run r21 runs them.
