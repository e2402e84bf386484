r17: a designed clk_pix tree
============================

We ran the clock tree, route and final stages twice from the same placed database, the layout of commit
0a638d5 (4:1 die, clocked spare flops), with the constraints of commit e5f7aa7, and then again with the
macro derates of commit dd933d8. The stock run used the flow
of e5f7aa7, with the arrival report of commit 38b8846 added, and the designed run used commit 38b8846. Both
ran at 8 threads. The sign-off command was not run on either layout, so every figure here comes from the flow's
own estimates and the detailed route's extraction.

Cause
-----

The stock step is a single call to the tree builder with a 0.3 ns skew bound. On this placement it clocked
the registers and macro pins between 4.00 and 4.25 ns at ss. The statistics RAMs' clk1 pins came 199 ps after
the registers on their data pins, which is what a half-cycle read pays for directly. The builder reached the
clock gates between 1.7 and 2.9 ns. Nothing in the tree followed the strip or the macro columns.

Design
------

The trunk is in commit 38b8846. A root at the pin feeds one hub for each side in the middle of the channel,
a repeater for each side and a tap for each column, all clkbuf_16, and the trunk nets have a double-spacing
rule on met3 and met4. Each clock gate is
fed from its side's hub and gets taps of its own by column. The tree builder makes the trees below the 11
taps, and early taps are padded with clkbuf_2 cells ahead of their inputs. Every position comes from the
macro rows, the macro columns and the clock pin, found in the database.

Three trials preceded this one. They are only in the build folder.

- In the first, the gates stayed on their column's tap, and their trees crossed up to two columns from the
  gate. The gated registers came 2 to 4 ns after the free ones (skew 4.1 ns).
- In the second, a clkbuf_16 drove each 1,500 um trunk segment (0.3 pF). That took 0.6 ns with a 460 ps slew
  at ss, so the outer taps start 1.7 ns after the pin.
- In the third, the pads went behind the tap. A pad then drove the long net to the builder's first buffer,
  one added 1.3 ns, and each balancing round chased the last. Pads ahead of the tap input add a steady 0.16
  to 0.20 ns each.

Results
-------

The arrivals come from the clock tree stage report (``4_cts.clock.rpt``). They are late arrivals at ss with
the derates, taken over 5,770 registers and 18 macro clock pins.

======================================  ==============  ==============
figure                                  stock tree      designed tree
======================================  ==============  ==============
insertion at the sinks, min to max      4.00 to 4.25    4.19 to 4.38
skew at the sinks                       249 ps          192 ps
clock gate inputs                       1.67 to 2.86    0.77 to 1.08
macro pin minus its registers' mean     -61 to +199 ps  -71 to +10 ps
latency at most 4.5 ns                  met             met
skew at most 100 ps                     missed          missed
tree cells (both clocks)                467             486
  of which trunk and taps               --              22
  of which pads                         --              59
setup WNS after the tree and repair     +1.820 ns       +1.639 ns
setup WNS after route                   +1.491 ns       +1.368 ns
hold after route                        +0.091 ns       +0.045 ns
first global route overflow (tracks)    745             504
clock tree stage, wall time             11 s            24 s
clock tree stage through route          31 s            43 s
======================================  ==============  ==============

The designed tree's taps after balancing, from the same report:

.. code-block:: text

   tap                           sinks      min     mean      max     cell
   clk_pix_tap0                    332    4.192    4.242    4.247 clkbuf_16
   clk_pix_tap2                    791    4.338    4.374    4.382 clkbuf_16
   clk_pix_tagger_tap4             518    4.276    4.330    4.334 clkbuf_16
   clk_pix_labeler_tap2            709    4.311    4.379    4.384 clkbuf_16

and one of the statistics RAMs that had been 199 ps late against its registers:

.. code-block:: text

   macro                            pin    arrival registers  reg_mean   offset  tap
   u_stats.u_stat_ram0.u_macro      clk1     4.264        45     4.284   -0.020  clk_pix_stats_tap3

The worst setup path after route is in the tag output, at +1.37 ns:

.. code-block:: text

   u_tag_out.m_tag_tdata[0]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)   14.99   13.62    1.37 (MET)

The stock run's worst path is in the statistics (``u_stats.child_hash[13]``, +1.49 ns).

With the macro derates
----------------------

The macro derates of commit dd933d8 (2.24 late, 0.55 early) landed during this run, so both trees were built
again from the same placement with those constraints. The builder's trees below the taps now wait on the
macro paths, and the tagger's tap started 0.77 ns later before padding, which every other tap then followed.
Building those trees without regard to the data paths (``-no_timing``) took most of that back, but the pads
overshot and the skew returned to the stock tree's.

======================================  ==============  ==============  ==============
figure, macro derates of dd933d8        stock tree      trunk           trunk, no_timing
======================================  ==============  ==============  ==============
insertion at the sinks, min to max      4.00 to 4.25    4.98 to 5.16    4.33 to 4.58
skew at the sinks                       249 ps          183 ps          251 ps
setup WNS after route                   +1.564 ns       +0.888 ns       +1.408 ns
hold after route                        +0.100 ns       +0.066 ns       +0.058 ns
======================================  ==============  ==============  ==============

The trunk lost routed setup and hold margin in both sets of constraints and came later in both. Its only
gains were the skew and the macro pins' alignment, and the second of these did not survive the new derates
without a timing-blind builder. The flow is back on the builder's single tree (commit cc89385), and the
arrival report stays in the clock tree stage with the targets of the specification (Clocks): latency at
most 4.5 ns, which the single tree meets, and skew at most 100 ps, which it misses at 249 ps.

A balanced binary trunk
-----------------------

We tried a trunk that is balanced by construction and has no pads. A clkbuf_16 at the clk_pix pin drives
a 616 um run up to the channel's centre line (y 627.0 um). From there a binary tree along the centre
line, symmetric about the pin (x 2,509.07 um), splits three times: branches of W/4 (two driven segments
of 624 um each), W/8 (624 um) and W/16 (312 um), with W the core width of 4,995.6 um. Every branch has
its own clkbuf_16 at its node, so each of the eight leaf points sees the same five cells and the same
wire from the root. A tap buffer at each leaf point, the sixth cell, drives the free registers of that
eighth of the strip. Eighths 1 and 6 hold fewer than the 16 free registers that a tap needs, and theirs
joined the next tap, so six taps were built. Each clock gate hangs on the input net of the tap of its
own eighth, standing in for the tap buffer. The macro clock pins on the free net were taken off before
the builder and put back after it on the leaf net that clocks most of their data registers. The builder
made trees below the taps, the four gated nets and clk_reg (``-clk_nets``, ``-max_skew 0.1``,
``-no_timing``), and the trunk nets took the double-spacing rule. Both trees were built from one placed
database (``3_place.odb``) of the flow at commit f2b553d, with ``make cts route final`` at 8 threads,
the stock tree by that flow as committed. Sign-off's slack check (``signoff run ... --only slack``) ran
on both final layouts. The trial's script was not committed.

The trunk alone, before any tree below the taps, reached the tap inputs between 2.08 and 2.17 ns at
ss. The root took 0.33 ns, and each 624 um segment 0.41 to 0.45 ns, with input slews of 175 to 232
ps, so segments of about 500 um would be needed to keep the slew under 200 ps. The leaves then
spread far wider than the trunk:

.. code-block:: text

   tap or gated net          sinks      min     mean      max
   clk_pix_tap2                133    3.116    3.180    3.475
   clk_pix_tap0                333    3.616    3.688    3.908
   clk_pix_tap7               1107    3.505    3.507    3.510
   _00577_ (tagger)            518    4.126    4.151    4.170
   _00580_ (labeler)           942    5.133    5.170    5.183
   _00578_ (statistics)        862    5.492    5.501    5.796

Two causes stand out. First, the builder's trees below the taps differ in their own latency by half a
nanosecond (0.76 ns for tap2's 131 sinks at depth 2, 1.23 to 1.29 ns for tap0, whose 331 sinks took
6,000 um of tree wire against tap2's 1,900), and the builder does not balance one listed net against
another. The free sinks alone spread over 790 ps. Second, one clock gate serves each unit, and the
labeler's and the statistics' registers span 1,500 um. Their trees from the gate were seven levels deep
and took 2.4 to 2.9 ns, so those registers came 1.2 to 1.9 ns after the latest free one. The statistics
RAMs' clock pins sit on that gated net, which this trial did not move, and they came up to 299 ps after
their registers.

======================================  ==============  ==============
figure, same placement                  stock tree      binary trunk
======================================  ==============  ==============
insertion at the sinks, min to max      4.00 to 4.25    3.12 to 5.80
skew at the sinks                       249 ps          2,680 ps
clock gate inputs                       1.67 to 2.86    2.10 to 2.17
macro pin minus its registers' mean     -61 to +200 ps  -33 to +299 ps
latency at most 4.5 ns                  met             missed
tree cells (both clocks)                467             527
  of which trunk and taps               --              23
hold buffers, tree through route        386             1,190
setup WNS after the tree and repair     +1.776 ns       +0.736 ns
setup WNS after route                   +1.564 ns       +0.634 ns
hold after route                        +0.100 ns       +0.102 ns
sign-off setup, func at ss              +1.772 ns       +0.810 ns
sign-off hold, worst of both modes      +0.054 ns       +0.091 ns
clock tree stage, both sessions         12 s            10 s
======================================  ==============  ==============

Sign-off's worst setup path on the trunk is inside the statistics' gated tree, from
``u_stats.s2_hit3`` to ``u_stats.child_hash[14]`` (+0.810 ns), where the launch clock arrives
0.40 ns after the capture clock below the common gate. On the stock tree it is in the same unit,
``u_stats.s2_hit3`` to ``u_stats.s3_record[91]`` (+1.772 ns).

The trunk loses 0.96 ns of sign-off setup and is worse on skew and on the latest arrival, so the
flow stays on the builder's single tree. A trunk of this kind would need one gate copy for each
eighth that a gated unit covers, hung on that eighth's tap input, and trees below the taps that
come out at one latency. Neither was tried.

Gate copies
-----------

Both trunks failed on the gated units, whose single gate drives registers over about 1.5 mm. The tree
builder can copy an integrated clock gate where its registers lie far apart (``-clone_clock_gates``), so we
ran the builder's single tree with that option from the same placed database as the stock run (commit
02af391, 8 threads, cts stage 11 s). Bounding the skew harder (0.15 ns), smaller leaf clusters (50 um,
24 sinks) or repeaters every 400 um did not help: 172, 294 and 217 ps, the last 0.8 ns later.

================================  ==============  ==============  ==============
figure                            stock tree      gate copies     change
================================  ==============  ==============  ==============
sinks at ss, min to max           3.997-4.245 ns  3.885-4.057 ns  -0.19 ns latest
skew at the sinks                 249 ps          172 ps          -77 ps
macro pin to its registers        -61 to +200 ps  -75 to +62 ps
gate copies made                  0               1
setup / hold after route          +1.776 / +0.100 +1.766 / +0.095
sign-off setup / hold             +1.772 / +0.054 +1.854 / +0.078
================================  ==============  ==============  ==============

The stock row's sign-off figures come from the whole sign-off of that layout; the new row's from
``--only slack,equiv,rtl,structure,clocks,crossings``, all of which passed, so the gate copy is proved
equal and keeps its scan enable. The flow adopts the gate copies with a skew target of 200 ps, half the
setup uncertainty that the constraints keep after the tree, which the tree meets.

Open
----

- The 100 ps skew that the specification had named is not reached. The adopted tree gives 172 ps against
  its target of 200 ps.
- The trunk's cost came mostly from its 59 pads. The centre column's taps were padded by up to 1.7 ns,
  because the centre hub is short and the outer taps are late. That padding is not shared with the outer
  taps, so it adds OCV derate on every path between them. A centre branch as long as the outer ones would
  take out most of the pads, and has not been tried. Neither has a tree built by the builder with only the
  macro clock pins moved onto their registers' leaf nets after it.
- Arrivals were not measured after route, and sign-off's slack check was not run on any of these layouts.
- The binary trunk of this run left the free sinks 790 ps apart and the gated registers up to
  1.9 ns after the latest of them. Gate copies by eighth and trees of equal latency below the taps were not tried.
