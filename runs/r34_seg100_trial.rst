r34: the release RTL at 10 ns
=============================

Before any RTL change for the 100 MHz grade we built the release 1.1 RTL with the grade's constraints
(``constraints/seg100_func.sdc`` and ``seg100_shift.sdc``): ``make GRADE=seg100 place``, then ``route`` and
``final``, with 8 threads, from commit ebf2be1. Synthesis, scan flip-flops, clock gates, the 5% derates and
the 0.4 ns uncertainty were all in. The question was which units miss 10 ns at placement and by how much,
since that decides the RTL changes of the grade.

Placement
---------

Synthesis at 10 ns gave 23,503 cells (22,857 at 12.5 ns in run r33), and placement with its repair came to
46.8% utilization of the fixed die. The placed design met 10 ns at ss with ideal clocks: worst slack
+0.124 ns, no negative endpoint, hold +0.259 ns. ``make GRADE=seg100 unit-paths`` lists each unit's worst
endpoint and the endpoints under a margin of 5% of the period (0.5 ns). The base's placement at 12.5 ns is
beside it, from the same script.

=============================  ==========  ========  ============  =========================================
unit or path class             endpoints   < 0.5 ns  10 ns (ns)    worst endpoint at 10 ns
                                                     [12.5 ns]
=============================  ==========  ========  ============  =========================================
``u_front``                    1,278       5         +0.120        ``feat_edge[1]`` [+1.030]
``u_stats``                    2,570       0         +0.500        ``s2_key[1]``, the merge hash key [+0.850]
``u_classifier``               597         0         +0.590        ``rec_header[9]`` [+0.890]
``u_rec_out``                  1,671       0         +0.590        ``rec_ready`` [+0.840]
``u_tagger``                   1,550       0         +0.590        ``u_pass.background_full[15]`` [+0.880]
``u_sync``                     2,446       0         +0.660        ``records[31]`` [+1.370]
``u_tag_out``                  3,321       0         +0.720        ``level[5]`` [+1.940]
``u_resolver``                 1,115       0         +0.760        ``word_count[2]`` [+1.110]
``u_labeler``                  2,808       0         +0.800        ``slot_item[83]``, the decision [+1.780]
``u_cells``                    951         0         +1.670        ``word[8]`` [+3.580]
``u_regs`` (25 ns)             633         0         +7.280        [+9.360]
input ``m_rec_tready``         1           0         +0.593        ``u_rec_out.rec_ready`` [+0.842]
input ``m_tag_tready``         1           0         +0.723        [+1.942]
inputs ``s_pix_*``             20          0         +1.275        [+2.972]
output ports                   119         0         +1.900        ``m_rec_tvalid`` [+2.610]
reset recovery                 2,142       0         +2.430        [+3.690]
macro inputs                   417         0         +1.120        ``u_eq_ram`` ``addr1[1]`` [+2.460]
=============================  ==========  ========  ============  =========================================

Every path class that the grade was expected to strain (the merge hash key, the classifier's header, the
tagger's pass, the ``m_rec_tready`` input, the reset tree and the labeler's one-cycle decision) had positive
slack at placement, and all but the front end's edge flag had more than 5% of the period. The edge flag's
path is the pixel difference and compare of the feature stage, which placement repair brought to +0.12 ns.

Clock tree and routing
----------------------

The same database went on through the tree, routing and fill with the base's scripts. Slacks are the router's
timing at ss and ff (the worst of both for hold); the base's are from run r33.

==========================  ================  ================
stage                       10 ns (setup)     12.5 ns (setup)
==========================  ================  ================
placement                   +0.124            +0.842
tree, before repair         -0.240            +0.090
tree, after repair          +0.611            +0.643
global route, repaired      +0.429            +1.090
detailed route              +0.693            +1.041
hold after routing          +0.088            +0.100
==========================  ================  ================

Before its repair the tree left 13 endpoints negative, the front end's edge flags (-0.24 ns) and the
statistics' record stage ``u_stats.s3_record`` (-0.11 ns at worst), whose paths run from the port-1 read
registers that the tree reaches later than the record registers. The tree stage's repair cleared them. Global routing overflowed on 207 gcell edges before its repair and left none,
the detailed route ended with no violation and no antenna fault, and routing estimates of the worst paths
per unit (``UNIT_STAGE=5_route``) kept every unit positive: the pixel input to ``u_front.p_start`` +0.304 ns,
``u_rec_out.rec_ready`` +0.450 ns, reset recovery +0.890 ns.

The macro paths on the sign-off extraction of the routed layout (``make GRADE=seg100 macro-paths``) gave
+1.562 ns for the worst half-cycle read (``u_stats.u_stat_ram0`` port 1, against +2.729 ns at 12.5 ns) and
+1.007 ns for the worst macro input (``u_front.u_hist_ram`` ``din0[19]``).

The tree stage gave clk_pix arrivals of 3.648 to 3.767 ns at ss (120 ps), and the clock check on the routed
layout (``make GRADE=seg100 check-clock-tree``) 3.564 to 3.762 ns, 198 ps, which misses the 100 ps target.
The base's release tree measures 295 ps by the same check.

Decision
--------

No path of the grade needs an RTL change at 10 ns. Splitting the statistics' read-modify-write, pipelining
the reset tree or cutting the labeler's decision would add flip-flops, forwarding and risk for slack that the
layout already has, so the grade builds the release RTL unchanged. Its ports keep their latencies and the
locked bench runs at 10 ns as it stands. What the grade needs is its clock tree (run r35) and sign-off
(run r36).

Not run here: sign-off of this layout, the ECO revision on it (the grade has none), and the bench, which
sign-off runs.
