r35: the clk_pix tree of the 100 MHz grade
==========================================

The 100 MHz grade (seg100) builds the base RTL at a 10 ns pixel clock, and its trial tree missed the
specification's clk_pix skew of 100 ps at ss. We traced where the routed tree departs from the tree
stage's estimates, and built three trees against that cause from one placed database of the grade. Every
build ran the flow of commit ebf2be1 with its changes at 4 threads, the tree and route stages in build
folders of their own, and every routed layout went through the clock check (``make GRADE=seg100
check-clock-tree``, or its script on that layout). Sign-off ran ``--only slack,clocks`` on the trial and
``--only slack,clocks,electrical`` on the candidates, each with its own ``--out`` and four jobs, through a
copy of ``signoff/seg100.toml`` that names that layout's files. The three figures of skew count as run r28
describes: the tree stage and the clock check take late arrivals with derates over registers and macro clock
pins (on estimates and on the sign-off extraction of the routed DEF), and sign-off takes registers only,
midway between early and late.

Cause
-----

The trial tree was reported at 120 ps by the tree stage, and at 198 ps by the clock check on the routed
layout. The earliest sinks are free registers at the east end of the strip, the latest a few tagger
registers near the centre:

.. code-block:: text

   sink                                      leaf cell                   estimate  routed
   u_tag_out.entry[9][29] (4756, 522)        clkbuf_leaf_64_clk_pix      3.673     3.564
   u_tagger.u_pass.bit_index[1] (2501, 416)  clkbuf_leaf_12__00577_      3.736     3.762

Both paths share the trunk up to ``clkbuf_leaf_1_clk_pix`` at x = 4,127 um, which also drives the tagger's
clock gate. From there the free path runs east through eight more cells, and every stage came out faster
once routed (by 1 to 24 ps each, 109 ps in all). The tagger's path runs 1.6 mm back west from its gate, and
its 800 um stage from ``clkbuf_3_1_0__00577_`` took 0.490 ns routed against 0.449 ns estimated. Over the
whole tree the routed arrival moved by region and tree rather than evenly:

=======================================  =======  ============================
sinks (routed minus estimate, late)      count    change
=======================================  =======  ============================
free registers east of x = 4,000 um      1,107    -109 to -79 ps
free registers elsewhere                 1,984    -79 to -33 ps
statistics' and labeler's gated trees    1,792    -82 to -17 ps
resolver's gate and its four copies      371      -72 to -39 ps
tagger's gated tree                      516      -79 to +26 ps
=======================================  =======  ============================

The cause is the estimate of wire capacitance, which differs by kind of net. Against the sign-off
extraction the tree stage's estimates put 24% too much on the leaf nets (12,446 against 9,500 fF in all)
and 6% too much on the other clock nets (18,977 against 17,792 fF), but a fifth too little on the tagger's
westward run (``clknet_3_1_0__00577_``, 146.9 against 176.7 fF). A branch of many short stages therefore
comes early once routed, and the tagger's long run does not. The tree stage's estimates follow the layout
tool's own extraction with the sign-off deck, which puts about a sixth more capacitance on the routed clock
nets than the open tool's extraction that sign-off uses (1.17 times on average, 0.79 to 1.34 net by net).
By the layout tool's extraction the trial tree is 183 ps, not 198.

Attempts
--------

- Repair of the routed tree by the layout tool, as run r28 had tried on the base, but with the sign-off
  deck and via resistances and an 80 ps bound, four rounds. By its own measure the skew fell from 184 to
  153 ps, and sign-off's figure from 189 to 165 ps. The clock check rose to 210 ps, because the clk1 pin of
  ``u_stats.u_stat_ram0`` came 30 ps later (3.774 ns), and the east end did not move (3.564 ns).
- A tree balanced on estimates from an older engine of the layout tool's extraction, whose capacitance on
  the routed clock nets comes within 4% of the open tool's on average (0.77 to 1.14 net by net). The tree
  stage reported it wider (143 ps) but its routed tree narrower than the trial's (181 ps), since the gap
  between the two fell from 78 to 38 ps. It is 0.12 ns earlier throughout, and sign-off's setup slack rose
  by 0.18 ns.
- Resizing of the routed tree by the sign-off extraction, a step of our own. In the open tool, on the
  routed DEF extracted as the clock check extracts it, each tree cell is visited from the root down and
  given the size (clkbuf_2 to clkbuf_16) that brings the sinks below its driver nearest to a 90 ps window
  ending at the latest sink, without moving any of them outside that window or their earlier span. The
  layout tool then applies the sizes, places the fill again and routes the changed nets incrementally. On
  the trial tree it gave 186 ps (179 predicted). On the second tree the first plan resized 31 cells and gave
  147 ps by the clock check and 133 ps by sign-off, but sign-off's clock check failed on slew: 47 registers
  over 150 ps at tt, the worst ``u_stats.s1_x[4]`` at 170 ps behind ``clkbuf_leaf_5__00579_``, which the plan
  had made a clkbuf_8 for 18 registers over 200 um. The plan had judged only the library's slew limits.
  Holding every sink to the worst sink slew of the tree as built did not catch that leaf, because a macro
  clock pin set that bound (338 ps at ss), and gave 146 ps with the same 47 registers over. Holding
  registers to the worst register slew (254 ps at ss) left that leaf alone but still made four other
  leaves smaller (162 ps by the clock check, not taken to sign-off). The step now holds registers and
  macro pins each to their own worst slew and only ever makes a leaf cell larger. That plan resizes 24
  cells, predicts 166 ps and gives 166 ps. A second round on the first plan's layout predicted 143 ps
  again from four more cells, so one round is kept.

Two settings of the tree builder were tried before these and stopped at the tree stage: without regard to
the data paths (``-no_timing``) the tree was 151 ps, and with no skew to spend on them the builder returned
the trial tree.

Results
-------

Skews are in ps, latency is the latest sink by the clock check in ns, and slacks are in ns. Setup is at ss
in the functional mode and hold the worst over both modes and the ss, tt and ff corners, by sign-off where
it ran and otherwise by the route stage (marked r).

=========================================  =====  ======  ========  =======  ========  =======
tree                                       stage  check   sign-off  latency  setup     hold
=========================================  =====  ======  ========  =======  ========  =======
trial                                      120    198     189       3.762    +0.804    +0.082
1: routed repair by the layout tool        120    210     165       3.774    +0.807    +0.083
2: estimates of the older engine           143    181     172       3.643    +0.983    +0.075
3: own resizing on the trial tree          120    186     --        3.755    +0.644 r  +0.088 r
2 and 3, leaves made smaller too           143    147     133 (a)   3.640    +0.869    +0.079
2 and 3, sink slew held (b)                143    162     146 (a)   3.640    +0.881    +0.079
2 and 3, leaves only larger (adopted)      143    166     150       3.640    +0.881    +0.079
=========================================  =====  ======  ========  =======  ========  =======

(a) sign-off's clock check failed, clock slew 170 ps at tt against 150 ps.
(b) built by ``make GRADE=seg100 final``, like the adopted row.

Electrical checks passed on every layout that sign-off ran, and the detailed route left no violation on
any of them. The adopted tree is the second with one round of the third. It was built twice by ``make
GRADE=seg100 final`` from the committed flow, the second time after a change of comment in the plan's
script, and both builds wrote the same ``final.def`` (sha256 beginning e63eff1ba4d02a9f). Its tree stage,
plan, clock check and sign-off (``build/signoff/skew-5``) report:

.. code-block:: text

   clock 4_1_tree: clk_pix 3.472 to 3.615 ns, skew 143 ps, latency met, skew VIOLATED
   balance: 24 cells resized, skew 165.9 ps expected, 3.474 to 3.640 ns, register slew at most 0.254 ns
   CLOCK FAIL: clk_pix latency 3.640 ns (target 4.500), skew 166 ps (target 100), 5774 registers and 18 macro clock pins
   PASS  clocks       16 of 16 items passed, 331 s
   figures: period_ns=10 setup_slack_ns=0.88123 hold_slack_ns=0.078657

Sign-off gives the adopted tree a clock skew of 150.4 ps, a mean latency of 3.390 ns and a clock slew of
140.3 ps at tt, against 188.8 ps, 3.469 ns and 114.0 ps for the trial.

Open
----

- No tree reached 100 ps by any measure. The adopted tree is 166 ps by the clock check and 150 ps by
  sign-off, so the grade's skew target is still missed.
- On the adopted tree the latest sinks are the clk1 pins of three RAMs, each alone on a far leaf of a gated
  tree (``u_labeler.u_row_ram1`` at 3.640 ns), and free registers of ``u_tag_out`` at the east end
  (3.632 ns). The earliest are statistics registers on ``clkbuf_leaf_20__00579_`` (``u_stats.s4_record``,
  3.474 ns). Sizing moves whole subtrees in coarse steps and cannot make the single-pin leaves earlier.
  Macro clock pins moved onto their registers' leaves and a copy of the tagger's gate beside its central
  registers were not tried.
- The third attempt alone was not taken to sign-off, and none of the layouts went through the whole
  sign-off, DRC, LVS or the ECO revision. Slacks through the SRAM macros rest on their typical view and are
  estimates.
- The base (80 MHz) build was made again with the changed Makefile and layout options (``make final``), and
  its ``final.def`` is the release's (sha256 beginning 1debaad65f5afc22).
