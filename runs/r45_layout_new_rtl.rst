r45: layout of the release 1.5 RTL
==================================

The RTL of run r44 went through the flow of release 1.4 unchanged in both grades, in the working build folder
at 6 threads (``make final``, ``make eco``, ``make GRADE=seg100 final``), then ``check-clock-tree`` and
sign-off's ``slack``, ``electrical`` and ``clocks`` groups, each ``--only`` run with its own ``--out``. Two
faults came out of it, and each got one change to the layout scripts.

Base tree over its latency target
---------------------------------

The base copied the statistics' gate by column of the strip before the tree was built, as in release 1.4. On
the new RTL the builder then made a tree 14 levels deep (12 on the grade), and the tree stage reported

.. code-block:: text

   clock 4_1_tree: clk_pix 4.687 to 4.949 ns, skew 263 ps, latency VIOLATED, skew VIOLATED, widest group 88 ps

The routed balance step brought the skew to 75 ps, but ``check-clock-tree`` failed on the latency:

.. code-block:: text

   CLOCK FAIL: clk_pix latency 4.897 ns (target 4.500), skew 75 ps (target 100), 6032 registers and 14 macro clock pins

The grade, which keeps the builder's own copies of the gates, gave 3.848 to 3.992 ns at the tree stage on the
same RTL. The tree stage of the base alone, rerun from the same placement with no gate named in
``clock(region_gates)``, gave

.. code-block:: text

   clock 4_1_tree: clk_pix 3.720 to 3.855 ns, skew 134 ps, latency met, skew VIOLATED, widest group 89 ps

so both grades now keep the builder's copies, and no gate is named. The grade's final DEF was the same byte for
byte before and after the setting moved from its own file to the shared one (sha256 a1169cd15ea60aec).

Reset port straight onto a flip-flop
------------------------------------

Sign-off's ``electrical`` group then failed on the base and the ECO revision:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_pix_n

The placement stage leaves ``rst_pix_n`` driving one buffer. The tree stage's timing repair rebuffered the net
and left the reset synchronizer's second flip-flop on the port net itself, beside the new buffer. The grade's
repair did not, so the grade passed. The placement stage now marks every port net but the clocks'
``dont_touch`` once the ports are buffered, and every later repair leaves them alone. The placement is
unchanged, and the tree stage gives the same arrivals as above.

Figures
-------

=========================  ==============  ==============  ==============  ==============
figure                     base, first     base, final     grade, final    ECO, final
=========================  ==============  ==============  ==============  ==============
tree stage, clk_pix        4.687-4.949 ns  3.720-3.855 ns  3.848-3.992 ns  (base's)
check-clock-tree           4.897 ns, 75    3.892 ns, 98    4.020 ns, 68    3.892 ns, 97
                           ps (fail)       ps              ps              ps
setup at ss (sign-off)     not run         +1.135 ns       +0.651 ns       +1.135 ns
hold, worst (sign-off)     not run         +0.089 ns       +0.090 ns       +0.089 ns
``electrical``             --              PASS            PASS            PASS
=========================  ==============  ==============  ==============  ==============

Between the two final columns and the first, the base without the port net rule gave 73 ps by the clock check
and +1.348 ns of setup, but failed ``port_buffers``. The rule changed the tree stage's repair, and after it
the second round of the routed balance step found only four sizes to change (89 ps expected, 101 ps measured
before the register moves), so the base ends 2 ps inside the 100 ps target. The ECO revision added 55 cells
and removed 5 (``make signoff-config`` wrote the five into ``signoff/seg_eco.toml``). Its test patch needed
new context lines for the cases added in r44.
