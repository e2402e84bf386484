r38: the clk_pix distribution of release 1.3
============================================

Release 1.2 missed the specification's 100 ps ``clk_pix`` skew in both grades: 295 ps by ``check-clock-tree``
at 80 MHz and 166 ps at 100 MHz (run r37). Run r35 had left three things untried: the RAM clock pins of unused
read ports, macro clock pins moved onto their registers' leaves, and copies of a gate beside its registers.
This run tried a distribution designed from the floorplan against the builder's one tree, on the grade's
placement first and then on the base.

Every candidate started from the same placed database of the grade (``build/seg100/3_place.odb`` of this
session's first RTL, in which the four idle read ports had their clock tied low), ran the tree stage of the
committed script with the candidate's settings and, where it went on, the route, the balance step, the final
stage and the clock check in a build folder of its own, at 4 to 8 threads. Skews are in ps by the project's
measure (late arrivals at ss with the derates, registers and macro clock pins): at the tree stage on its
estimates, and on the routed layout on the sign-off extraction before the balance step (the step's own
report) and after it (``check-clock-tree``).

Idle read ports
---------------

The four RAMs that read on port 0 only had ``clk1`` clocked every cycle, and runs r35 and r37 found these pins
among the latest sinks. The first change held ``clk1`` low. The design review of the change (row L2) showed
that the macro registers its port-1 select only on a rising edge of ``clk1``, so a port never clocked keeps the
select it powered up with. The wrappers now clock port 1 in reset and at the first edge after it, with the
select high, through a clock gate and one flip-flop each, and hold ``clk1`` low afterwards. These four gates
leave the builder's sinks and go back afterwards through a buffer on the leaf of their enable flip-flop;
left in, the builder balanced the base's whole tree to them and reached 4.52 ns at the tree stage. ``make
rtl-release-equivalence`` proves the RTL equal to release 1.2's at every output and at every macro pin but
``clk1``, ``csb1`` and ``addr1`` of the four RAMs (two passes, 26 s, and its self-test on three broken copies).

Candidates
----------

=======================================================  ===========  ========  ==============  ===========
candidate (100 MHz grade, same placement)                tree stage   latency   routed, before  after
                                                         (registers)  (ns)      balance         balance
=======================================================  ===========  ========  ==============  ===========
builder's one tree, its own gate copies                  234 (93)     4.028     239             163
gate copies by quarter, macro pins on own branches       217 (163)    3.407     564             450
gate copies by quarter, macro pins left to the builder   227 (100)    4.752     --              --
trunk to 4 taps, tap delays, builder's tap trees         301 (227)    4.456     --              --
trunk to 4 taps, a delay for every group                 361 (287)    4.432     --              --
trunk to 8 taps, groups of at most 300, group delays     266 (173)    4.372     407             237 (a)
same, taps not rebuilt by the builder                    175 (175)    3.863     345             197
same, groups sized twice                                 189 (189)    3.872     327             247
=======================================================  ===========  ========  ==============  ===========

(a) latency 4.503 ns after the balance step, over the 4.5 ns target.

Run r35's trees of the grade, on release 1.2's RTL and placement, for comparison: the trial tree 120 ps at the
tree stage and 198 ps routed, and the adopted tree of release 1.2 143 ps and 166 ps after its balance step
(latency 3.640 ns). Setup, hold, clock slew and each macro pin against its registers were read for the
adopted trees only (below).

The trunk gave what its arms promised: the four or eight taps came within 20 ps of each other at the tree
stage, and groups of at most 300 registers came within 5 to 30 ps inside each. What it could not hold was the
alignment between groups, which rested on delay cells sized on estimates. Routed, the short nets from the taps
to the group drivers, which no tree builder shaped, and the delay cells themselves came out differently by
group, and the trees were 330 to 410 ps wide before the balance step. The balance step, given the trunk's
cells, brought them to 197 to 247 ps, against 163 ps for the builder's tree on the same placement. Copies by
quarter with macro pins on branches of their own were worse still: the macro branches, sized on estimates,
came 300 ps early or late once routed.

Two figures in the first attempts were wrong and were measured again. Trees that the builder made with plain
buffers (buf_16) at their roots were walked only through clock buffers, so the tree stage had counted 3,091
registers and reported 94 ps for the tap-delay trunk; every figure above counts 5,774 (5,770 before the idle
ports' flip-flops). The balance step had also counted antenna diodes as sinks.

Balance step
------------

The routed balance step now resizes clock gates and their copies (sdlclkp_1, _2, _4), each moving a whole
gated group, and cells above the leaves may take clkbuf_1 or a clock delay cell. On the builder's tree above it
planned 133.6 ps, against 158.7 ps with release 1.2's rules. A window placed where most sinks lay instead of
below the latest one planned 146.7 ps and was dropped.

Adopted
-------

The builder's one tree is kept in both grades, with the idle ports' gates off its sinks and the stronger
balance step, and was built by ``make final`` and ``make GRADE=seg100 final`` of commit 119d8b5 at 8 threads,
then checked by ``make check-clock-tree`` and by sign-off's ``--only slack,clocks,electrical`` (own ``--out``
each, six jobs):

.. code-block:: text

   seg100  clock 4_1_tree: clk_pix 4.269 to 4.369 ns, skew 99 ps, latency met, skew met
           balance: 13 cells resized, skew 129.4 ps expected, 4.258 to 4.388 ns
           CLOCK FAIL: clk_pix latency 4.388 ns (target 4.500), skew 133 ps (target 100), 5774 registers and 14 macro clock pins
           PASS  clocks 16 of 16; PASS slack 42 of 42; PASS electrical 19 of 19
   seg     clock 4_1_tree: clk_pix 3.817 to 3.966 ns, skew 149 ps, latency met, skew VIOLATED
           balance: 16 cells resized, skew 165.7 ps expected, 3.870 to 4.036 ns
           CLOCK FAIL: clk_pix latency 4.045 ns (target 4.500), skew 165 ps (target 100), 5774 registers and 14 macro clock pins
           PASS  clocks 16 of 16; PASS slack 42 of 42; PASS electrical 19 of 19

==========================  ===========  ===========  ===========  ===========
figure                      seg, r37     seg, r38     seg100, r37  seg100, r38
==========================  ===========  ===========  ===========  ===========
check-clock-tree skew       295 ps       165 ps       166 ps       133 ps
latest sink (check)         4.049 ns     4.045 ns     3.640 ns     4.388 ns
sign-off clock skew         157 ps       155 ps       150 ps       123 ps
sign-off mean latency       3.664 ns     3.783 ns     3.389 ns     4.114 ns
sign-off clock slew (tt)    110 ps       115 ps       140 ps       122 ps
setup at ss                 +1.135 ns    +1.260 ns    +0.881 ns    +0.620 ns
hold, worst corner          +0.083 ns    +0.090 ns    +0.079 ns    +0.093 ns
==========================  ===========  ===========  ===========  ===========

Sign-off's power on the workload at tt (``--record --only`` runs of both grades, own ``--out``):

==========================  ===========  ===========  ===========  ===========
power                       seg, r37     seg, r38     seg100, r37  seg100, r38
==========================  ===========  ===========  ===========  ===========
clock network               9.52 mW      9.63 mW      11.19 mW     11.08 mW
macros                      91.20 mW     85.19 mW     113.96 mW    106.45 mW
block                       117.47 mW    111.57 mW    145.91 mW    138.38 mW
==========================  ===========  ===========  ===========  ===========

The macros' saving is the four idle read ports, whose ``clk1`` no longer toggles. The grade's setup fell by
0.26 ns. Its worst path is now the ``m_rec_tready`` input to
``u_rec_out.rec_ready``: the port's 5.0 ns budget counts from the mean late clock arrival (4.32 ns), and the
register captures on its early arrival (3.86 ns), a gap that the derates widen as the tree's latency grows
from 3.39 to 4.11 ns. Release 1.2's worst path (``u_stats.s2_hit3`` to ``u_stats.child_hash[13]``, +0.881 ns)
is +0.876 ns on the new tree. The base gained 0.125 ns.

Neither grade reaches 100 ps. On the grade the earliest sinks are free registers near x = 3,100 um (4.255 ns)
and the latest the registers under the builder's first copies of the labeler's and the statistics' gates
(4.388 and 4.384 ns). On the base the tree stage already left 149 ps. The balance step predicted both routed
figures within 4 ps. Why it left the grade's early free branch where it was has not been traced.

ECO revision
------------

The ECO's net search did not find the halftone share test in the new base netlist: synthesis had folded the
record load into the only net that carries it, and no net or pair of nets gave the test alone. The search now
accepts a net that carries a term wherever the class flops load, since the new inputs use the shape and share
tests only together with the load, and still takes a net that carries the term everywhere first
(``flow/seg/eco_nets.py``). On the new base the delta adds 56 cells and removes 4, and it matches the ECO's
rule over 4,096 patterns. The ECO was rebuilt by ``make eco`` on the adopted base.

Not run
-------

- Candidates other than the adopted tree were not taken to sign-off, and none went through DRC, LVS or the
  ECO revision.
- The trunk was tried on the grade only; the base ran the adopted tree alone.
- No check reads the idle ports' registered select after reset in simulation.

Removed after release 1.3
-------------------------

The trunk, the group delays and the macro branches of the candidates above were taken out of the flow for
release 1.4, since no release used them. Commit a2033f6 (release 1.3) holds them in
``flow/seg/clock_distribution.tcl`` and ``flow/seg/clock.tcl``, behind ``clock(trunk)`` and
``clock(macro_branches)``.
