r05: sign-off timing of the routed design
=========================================

``signoff run signoff/seg.toml --only slack,clocks,electrical`` on the routed design of r04
timed both modes at the three corners with the kit's extraction.

Findings
--------

- Removal in the shift mode missed at the reset synchronizers, down to -0.88 ns at ss::

    fail removal/shift/ss_100C_1v60: -0.87565 ns (at least 0), rst_pix_n to
    u_sync.u_pix_reset.stage[0]$_DFF_PN0_/RESET_B; 8 of 2142 endpoints miss

  In scan mode the port resets drive the flops directly, and the shift constraints time
  them against the tree. The flow repaired hold in the functional mode only, where the
  resets carry no hold check. A session with the shift constraints now repairs hold
  after the tree. That left -0.05 ns after routing, so the route stage repairs it again
  on the global routes, then functional hold once more before the detailed route.
- A wider hold margin in the shift session (0.25 ns) was tried once and dropped: it put
  3,533 buffers on scan paths that met hold.
- Recovery in the shift mode misses by 2.8 ns at ss: ``rst_pix_n`` is timed on
  ``clk_pix`` with a 10 ns input delay, and the 12.5 ns crossing bound of the shift
  constraints also covers its paths into the ``clk_reg`` flops of ``u_sync``. With the
  3.8 ns tree no layout meets that, so the constraint goes back to its owner.
- Slew at the SRAM address and mask pins exceeds the macros' 0.04 ns limit (128 pins, up
  to 0.46 ns at ss), as expected. These pins need entries among the sign-off macro pins.

Figures
-------

=======================  ============  ==========
Check                    Before        After
=======================  ============  ==========
setup, func, ss          not recorded  +1.381 ns
setup, func, tt          not recorded  +3.529 ns
hold, func, ff           not recorded  +0.078 ns
removal, shift, ss       -0.876 ns     met
removal, shift, ff       -0.301 ns     met
hold and removal, worst  -0.876 ns     +0.037 ns
recovery, shift, ss      -2.911 ns     -2.815 ns
clocks                   pass          not rerun
=======================  ============  ==========

The SRAM timing rests on typical views with a 10% derate, so these slacks are estimates.
Not run here: power, IR drop, DRC and LVS.
