r41: the routed balance step of release 1.4
============================================

Release 1.3 missed the 100 ps ``clk_pix`` skew in both grades: 165 ps at 80 MHz and 133 ps at 100 MHz by
``check-clock-tree`` (run r40). Its routed balance step stopped there for two reasons that ``make
clock-leaves`` and the step's own rules show. Its window ended at the latest sink, which on the base was a
single RAM clock pin, so the few latest leaves were never brought earlier. It also refused every size whose
sibling sinks would come even a picosecond earlier than the earliest sink of the driver's group, which
blocked every smaller cell over the early statistics leaves of the base. This run tried region copies of the
statistics' gate, a new sizing step, and two kinds of leaf moves.

Every candidate started from release 1.3's placement of commit a2033f6 and ran the tree stage or the route
stage of the candidate's scripts, the balance step, the final stage and ``check-clock-tree`` in a scratch
checkout with a build folder of its own, at 2 to 4 threads. Skews are ``check-clock-tree``'s (late arrivals
at ss with the derates over every register and macro clock pin, on the sign-off extraction); "expected" is
the plan's own figure.

Region copies
-------------

=================================================  ===============  ======================  ==============
candidate (release 1.3's balance step after it)    tree stage       routed, before step     after step
=================================================  ===============  ======================  ==============
base, one statistics gate (run r40)                149 ps           226 ps                  165 ps
base, every gate copied by column, 5 columns       264 ps           372 ps                  194 ps
base, every gate copied by column, 8 columns       221 ps           304 ps                  218 ps
grade, builder's tree (run r40)                    99 ps            219 ps                  133 ps
grade, every gate copied by column, 5 columns      213 ps           366 ps                  175 ps (a)
grade, every gate copied by column, 8 columns      238 ps           384 ps                  270 ps
=================================================  ===============  ======================  ==============

(a) latency 4.554 ns, over the 4.5 ns target.

The builder balances the copies of a gate coarsely, so every copy by column widened the tree at the tree
stage and once routed. With the statistics' gate alone copied (below), the base came out as well as with one
gate after the new step, and the grade's routed tree reached 5.26 ns before the balance step, so only the
base copies it.

Sizing step
-----------

The sizing step now lets every tree cell take clkbuf_1 to clkbuf_16 or buf_2 to buf_16 (leaves included),
judges every size against the tree's routed span instead of the driver group's, and places its 90 ps window
``clock(balance_top)`` below the latest sink. A probe of the routed trees of run r40 on the sign-off
extraction found the plain buffers' steps: on a clkbuf_8 leaf of 15 registers buf_4 gives +23 to +29 ps,
on a clkbuf_16 that drives 25 leaves buf_12 gives -23 ps and buf_16 -59 ps. The step's first round was off
by up to 60 ps once routed, because the resized upper cells' long nets were routed again; a second round
on the new extraction came within 6 ps of its plan.

==========================  ==================  ==================  ==================  ==================
window top                  base, one round     base, two rounds    grade, one round    grade, two rounds
==========================  ==================  ==================  ==================  ==================
at the latest sink          109 ps              93 ps               101 ps              101 ps (b)
15 ps below                 132 ps              98 ps               96 ps               --
30 ps below (adopted)       146 ps              88 ps               98 ps               69 ps
==========================  ==================  ==================  ==================  ==================

(b) the second round found no size.

Leaf moves
----------

Two leaf moves followed the two rounds of sizes with the window 30 ps below the latest sink:

- **A leaf moved to a neighbouring net** of its group whose leaves see the clock later (or earlier, for a
  late leaf), by the difference at their inputs. The base went from 88 to 158 ps with 15 moves, and the grade
  (after one round) from 96 to 192 ps with 10. Both nets were routed again, and the load of two more leaves on
  a clkbuf_16 that drives 25 moved all of them by 40 to 60 ps. This move was dropped.
- **Registers moved between neighbouring leaves** of one group, up to four a leaf, each planned at 3 to 11
  ps from the leaf's load sensitivity (adopted, ``flow/seg/clock_leaf_plan.tcl``). On the base it moved four
  registers in each variant, and on the grade, whose tree was already 69 ps wide, none.

Adopted
-------

================================  ================  ================  ================
figure                            seg, one gate     seg, copies       seg100
================================  ================  ================  ================
tree stage                        149 ps            185 ps            99 ps
routed, before the step           226 ps            311 ps            219 ps
after the first round (plan)      146 ps (86.8)     113 ps (91.2)     98 ps (89.4)
after the second round (plan)     88 ps (82.2)      83 ps (83.0)      69 ps (68.0)
after the leaf part (plan)        82 ps (82.2)      81 ps (81.2)      69 ps (69.5)
latest sink                       4.032 ns          3.993 ns          4.333 ns
================================  ================  ================  ================

The base copies the statistics' gate and the grade keeps the builder's tree, each with two rounds of sizes
and the leaf part. Sign-off's ``--only slack,clocks,electrical`` passed on both (own ``--out`` each):

.. code-block:: text

   seg     PASS  clocks 16 of 16; PASS slack 42 of 42; PASS electrical 19 of 19
           figures: period_ns=12.5 setup_slack_ns=1.5909 hold_slack_ns=0.091555
   seg100  PASS  clocks 16 of 16; PASS slack 42 of 42; PASS electrical 19 of 19
           figures: period_ns=10 setup_slack_ns=0.64639 hold_slack_ns=0.094065

Setup gained 0.331 ns on the base and 0.026 ns on the grade against run r40, and hold moved by +2 and +1 ps.
On the base's adopted layout, ``make equivalence``, ``check-equivalence-selftest`` and
``check-eco-clock-tree`` passed (the ECO revision: 81 ps, 3.993 ns; the change adds no flip-flop), and
``check-signoff-config`` found the ECO's frozen list changed (``remap8383`` in place of ``remap8344``),
which ``make signoff-config`` rewrote.

The tree stage of the base at 8 threads wrote the same database as at 2. The run was not taken through DRC,
LVS or a whole sign-off; the release run (r42) does that.
