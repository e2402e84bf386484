Haedus-SEG integration notes
============================

These notes are for the chip integrator and the owner of the chip's power grid. The figures come from the flow
run named in each section (the run table is in ``runs/README.rst``).

Outline and abutment
--------------------

The block is a 4:1 strip whose long north and south edges face the enhancement and halftoning blocks. The die
is 5,015.84 x 1,253.92 um (6.289 mm2), with a core of 4,995.60 x 1,232.16 um. Its area was fixed at RTL
freeze, from 45% starting utilization of the synthesized netlist, and the die, not the core, is the 4:1 strip
(run r20).

No pin is on the north edge. Signals and clocks use met1 to met4 only. Met5 carries supply only.

Pins
----

Pins are met3 on the west and east edges and met2 on the south edge, ordered as below. Coordinates are pin
centres from the die's lower-left corner (run r20). The floorplan stage writes the full list, with each pin's
edge, layer and position, to ``reports/pin_order.txt``, and ``make views`` and ``make eco`` copy it into both
revisions' views as ``pin_order.txt``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - pins, in order
     - span
   * - west
     - ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tuser[0:1]``, ``s_pix_tlast``, ``s_pix_tdata[0:15]``
     - y = 667.76 down to 586.16, 4.08 um pitch
   * - east
     - ``m_rec_tvalid``, ``m_rec_tready``, ``m_rec_tlast``, ``m_rec_tdata[0:31]``, ``m_tag_tvalid``,
       ``m_tag_tready``, ``m_tag_tlast``, ``m_tag_tdata[0:31]``
     - y = 767.72 down to 486.20, 4.08 um pitch
   * - south
     - ``reg_rdata[31:0]``, ``reg_wdata[31:0]``, ``reg_addr[7:0]``, ``reg_irq``, ``reg_ack``, ``reg_write``,
       ``reg_req``, ``rst_reg_n``, ``clk_reg`` (west of centre, east to west); ``clk_pix`` at the centre;
       ``rst_pix_n``, ``scan_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]`` (east of centre)
     - x = 2,276.32 to 2,578.52, 2.76 um pitch; ``clk_pix`` at x = 2,508.84

The pixel input comes from the adjacent shading-correction block with 5.6 ns of input delay, and both output
streams go to the writeback DMA with 6.25 ns of output delay. The register port is budgeted at 10 ns each way
on ``clk_reg``. Each budget counts from the mean arrival of its clock at the block's registers, not from the
clock pin: the constraints give every port delay a reference pin on a register whose arrival is nearest that
mean, so the block's insertion delay is not charged to the neighbours. The chip balances its own launch and
capture registers against the mean arrivals below, and the resolved SDCs of the views name the reference pins.

Clocks and resets
-----------------

``clk_pix`` (80 MHz) enters at the south centre and its tree spreads over the whole strip. ``clk_reg``
(40 MHz) serves only the register file and the synchronizers, which stand near its pin. The two clocks are
asynchronous. Every signal between them is a four-phase request and acknowledge through two-stage
synchronizers, with data held stable while the request is up.

For the chip's clock balancing, the insertion delay from each clock pin to the block's registers is as
follows. The mean is over the port registers, from which the port budgets count: the 117 ``clk_pix`` and 73
``clk_reg`` flip-flops that a data input port reaches, or that reach a data output port, through logic alone.
The figures are late arrivals with the functional constraints and derates, on the final layout with sign-off's
extraction of each corner, from run r52, the release run of release 1.6
(``make insertion-delays``). The ECO revision keeps the same tree.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - clock
     - corner
     - mean at the port registers
     - port register farthest from the mean
     - its offset from the mean
   * - ``clk_pix``
     - ss_100C_1v60
     - 3.449 ns
     - 3.416 ns
     - 33 ps
   * - ``clk_pix``
     - tt_025C_1v80
     - 1.950 ns
     - 1.908 ns
     - 41 ps
   * - ``clk_pix``
     - ff_n40C_1v95
     - 1.303 ns
     - 1.259 ns
     - 44 ps
   * - ``clk_reg``
     - ss_100C_1v60
     - 1.889 ns
     - 1.885 ns
     - 4 ps
   * - ``clk_reg``
     - tt_025C_1v80
     - 1.059 ns
     - 1.062 ns
     - 4 ps
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.715 ns
     - 0.719 ns
     - 4 ps

Over all of its sinks, registers and macro clock pins, not only the port registers, ``clk_pix`` arrives late
with the derates at 3.208 to 3.458 ns at ss at the tree stage (``4_cts.clock.rpt``), and at 3.396 to 3.491 ns
on the routed layout with the sign-off extraction (``make check-clock-tree``, run r52). The idle read ports'
``clk1`` pins are not among those sinks: they take edges only in reset.

``rst_pix_n`` and ``rst_reg_n`` are asynchronous, active low, and each is released through its own
synchronizer. Either may be asserted alone (see the interface document). In scan mode both come straight from
their pins.

Supplies and the met5 straps
----------------------------

The block's supplies are ``VDD`` and ``VSS`` (the macros' ``vccd1`` and ``vssd1`` are joined to them). The
block's supply pins are its met5 straps, which run east to west over the whole strip and which the chip grid
continues at the west and east edges.

Supply current
~~~~~~~~~~~~~~

The chip grid must deliver the current below on each rail. It is measured, not planned: sign-off's power check
on the bench's sustained workload (``test=workload``, both clocks at their functional periods) at
tt_025C_1v80, with parasitics from the routed layout, and the static drop check at that power. Each rail
carries the block's whole power over the 1.80 V supply. The figures are those of run r52, the release run of
release 1.6, and each revision's ``reports/summary.rpt`` in the hand-off set gives the figures of the sign-off run
that it was collected from.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - rail
     - current
     - static drop
     - worst place
   * - ``VDD``
     - 62.5 mA
     - 20.9 mV (1.16%)
     - the labeler's equivalence RAM
   * - ``VSS``
     - 62.5 mA
     - 21.3 mV (1.18%)
     - the labeler's equivalence RAM

The block draws 112.4 mW in both revisions, of which the nine macros draw 85.2 mW (run r52). Release 1.2 drew
117.5 mW (91.2 mW in the macros), before the idle read ports stopped taking a clock edge every cycle. Sign-off takes
the macros' power only from their Liberty's typical view, so the current and the drop are estimates.

Straps
~~~~~~

The static IR-drop limit is 3% of the supply per rail, with the straps fed only at the west and east die edges.
The straps were sized at the floorplan from a planned current, as follows.

- Current: the macros were planned at 8 mW each (eight 512x32) and 5 mW (one 256x32) at 80 MHz, 69 mW or
  38 mA at 1.8 V. With the cells' share the floorplan planned 49.4 mA a rail (run r04).
- A strap of length ``L`` fed at both ends with current ``I`` drawn evenly along it drops ``I R / 8`` at its
  middle, where ``R`` is its end-to-end resistance. Met5 has about 0.0285 ohm a square.
- Half the 54 mV budget, 27 mV, is given to met5, and the rest to met4, the vias and the rails. That needs
  ``W = 0.0285 * 5,016 um * 49.4 mA / (8 * 27 mV) = 32.7 um`` of met5 a rail across the strip's height.
- The grid has eight straps a rail, 4.10 um wide at a 150 um pitch (32.8 um a rail), with VDD and VSS
  straps interleaved 75 um apart. The VDD straps are centred at y = 64.46 + 150 n um and the VSS straps at
  y = 139.46 + 150 n um (n = 0 to 7).

The measured current is 27% above the plan, mostly in the macros. The estimate above is conservative: at
62.5 mA it gives 34.0 mV for met5 alone, while sign-off's analysis of the whole grid measured at most 21.3 mV
in all (run r52).

Below met5 the grid has met4 stripes 1.60 um wide at a 112 um pitch and met1 rails along the rows. The macros'
met4 rings are reached from met5.

The chip grid must continue every strap at both the west and east edges, at the strap's full width. A strap fed
at one end only drops four times as much. The LEF abstract gives each full strap as one VDD or VSS pin
rectangle from the west edge to the east edge, and has no met5 obstruction, so the chip's met5 can join it at
either edge. The feed points that sign-off uses for the drop check are the straps' west and east ends, listed
in ``signoff/seg.toml``, and the drops in the table above were measured with the grid fed there.

Scan
----

The block has full scan on eight chains, stitched by placement. Chains 0 to 6 hold only ``clk_pix`` flip-flops
and chain 7 only ``clk_reg`` flip-flops, in proportion to the two domains' flip-flop counts, so no chain needs a
lockup latch. In run r52 chains 0 to 6 hold 926 flip-flops each and chain 7 holds 468, with the four spare
flip-flops on the ``clk_pix`` chains (``scan_chains.rpt`` of the base). In shift mode both clocks run at 20 MHz,
``scan_mode`` and ``scan_en`` are high, and every clock gate is held open.

The tester's levels and the reset between loads are given in the Haedus-SEG interface, section Scan. In scan
mode the resets bypass their synchronizers, so at the chip level:

- ``rst_pix_n`` and ``rst_reg_n`` reach the block from the tester in test mode, and a chip reset source that
  could fall during a test (power-on, brown-out or watchdog) is blocked there.
- The tester can stop both clocks low for three shift periods (150 ns) around each reset pulse.

Spare cells
-----------

Seventy spare cells stand beside the classifier: 66 gates with their inputs tied and kept from sizing, and
four scan flip-flops clocked from ``clk_pix`` with D tied low, on the ``clk_pix`` scan chains. The ECO revision
did not need them, since it adds new cells, so they remain for a later metal-only change.

ECO revision
------------

Both revisions are delivered. The ECO keeps the base's outline, pins and pin order, power grid, macros, clock
tree and scan chains, so the two are interchangeable at the chip level. At the ports the only differences are
header bit [17] of each component record (the override bit) and the class of tall text-shaped components. The
registers and their addresses are the same. The interface document gives the rule.

The change is a script on the routed base database (``flow/seg/eco.tcl``). The base netlist is flat, so the
nets that carry the text-shape test, the halftone-share test and the record load are found by simulating the
class flops' fan-in against the RTL (``flow/seg/eco_nets.py``). A net serves where it carries a term in every
pattern in which the class flops load, since the new inputs use the terms only then, and where synthesis has
folded a term into the gate that uses it, one new gate makes it from two nets of the fan-in. The height test (``y_max >= y_min + 64``)
stands beside the box registers of the statistics and the new class inputs beside the class flops. In run r21
the change added 57 cells, one of them a buffer that keeps the override flop's output under the slew limit,
removed the 5 cells of the old decision and moved none. On release 1.6's base it adds 55 cells and removes 4,
and moves none (run r52). Fill was cleared and put back only next to the new cells.
The ECO adds no flip-flop, so the scan chains and their report are the base's, and its clock tree is the base's
(94 ps by ``make check-eco-clock-tree``, run r52). It is proved equal to the RTL
with ``eco/rtl.patch`` applied.

100 MHz grade
-------------

The grade ``seg100`` is the base function with ``clk_pix`` at 100 MHz (10 ns). It has no ECO revision. Its
outline, pins, pin order, macros and scan chains are the base's, and it is built and signed off on its own
(``make GRADE=seg100 views``, ``signoff/seg100.toml``). At the chip level it differs from the base revision
in four ways.

- The port budgets keep their share of the shorter period: 4.48 ns for the pixel input and ``s_pix_tready``,
  and 5.0 ns for both output streams. The register port keeps 10 ns at 40 MHz.
- The met5 straps are 5.12 um wide, against 4.10 um in the base, at the same centres. The macros' budget is
  10 mW (512x32) and 6.25 mW (256x32) at 100 MHz, and the floorplan planned 61.8 mA a rail. The LEF abstract's
  supply pins are the wider straps.
- The macros give their read data after the falling edge of ``clk_pix``, so the low phase bounds the
  half-cycle reads. They are timed with a 50% duty cycle, with +2.167 ns at ss on the worst of them
  (``u_front/u_hist_ram`` port 1, run r52). The chip must deliver ``clk_pix`` with a high phase of at most
  5.5 ns at the pin, which leaves that read at least +1.667 ns.
- The clock insertion delays and the supply current are those below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - clock
     - corner
     - mean at the port registers
     - port register farthest from the mean
     - its offset from the mean
   * - ``clk_pix``
     - ss_100C_1v60
     - 3.765 ns
     - 3.808 ns
     - 43 ps
   * - ``clk_pix``
     - tt_025C_1v80
     - 2.101 ns
     - 2.139 ns
     - 38 ps
   * - ``clk_pix``
     - ff_n40C_1v95
     - 1.400 ns
     - 1.363 ns
     - 37 ps
   * - ``clk_reg``
     - ss_100C_1v60
     - 1.645 ns
     - 1.649 ns
     - 3 ps
   * - ``clk_reg``
     - tt_025C_1v80
     - 0.928 ns
     - 0.923 ns
     - 5 ps
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.631 ns
     - 0.627 ns
     - 4 ps

On the bench's sustained workload at 10 ns the grade draws 141.4 mW, of which the macros draw 106.4 mW, so each
rail carries 78.6 mA. Sign-off's static drop is 22.8 mV (1.27%) on ``VDD`` and 22.9 mV (1.27%) on ``VSS``, both
at the labeler's equivalence RAM. The insertion delays (``make GRADE=seg100 insertion-delays``), current and
drop are those of run r52. Over all of its sinks ``clk_pix`` arrives at 3.447 to 3.679 ns at the tree stage and
at 3.731 to 3.826 ns on the routed layout (``make GRADE=seg100 check-clock-tree``). As in the base, the macros' power
comes from their typical view only, so the current and the drop are estimates.

Hand-off set
------------

``make views`` writes the base revision's set to ``build/seg/views``, ``make eco`` the ECO revision's to
``build/eco/views``, and ``make GRADE=seg100 views`` the 100 MHz grade's to ``build/seg100/views``. All three
hold the same files, named after the top cell ``seg``, and the folder tells the grade and revision apart.
After a sign-off run (``make signoff``), ``make handoff-reports`` adds sign-off's own timing and IR-drop reports
to the base revisions' sets, and ``make GRADE=seg100 handoff-reports`` to the grade's, in ``reports/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``seg.gds``
     - the layout, with the cells' and macros' layouts merged
   * - ``seg.lef``
     - abstract: pins on met2 and met3 at their places, obstructions on every layer through met4, and the
       met5 straps as VDD and VSS pins from edge to edge
   * - ``seg.v``
     - netlist without taps, fill and decap cells
   * - ``seg_slow.spef``, ``seg_typical.spef``, ``seg_fast.spef``
     - parasitics at ss with the kit's maximum rules, at tt with its nominal rules and at ff with its minimum
       rules, as sign-off extracts them
   * - ``seg_slow.lib``, ``seg_typical.lib``, ``seg_fast.lib``
     - timing models of the functional mode at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each from its
       own SPEF
   * - ``seg_shift_slow.lib``, ``seg_shift_typical.lib``, ``seg_shift_fast.lib``
     - timing models of the shift mode at the same corners
   * - ``seg_func.sdc``, ``seg_shift.sdc``
     - the constraints of each mode, resolved: no file is sourced and every number is written out
   * - ``pin_order.txt``
     - the pin order of the floorplan stage
   * - ``reports/summary.rpt``
     - the sign-off run and its verdict, every slack, slew, capacitance, fanout and port-skew item of each mode
       and corner, the five worst setup and hold paths of each, and the static drop, the 20 worst cells and
       macros and the current of each rail
   * - ``reports/timing/MODE/CORNER/``
     - sign-off's full reports of each mode and corner: ``setup.rpt``, ``hold.rpt``, ``max_slew.rpt``,
       ``max_capacitance.rpt``, ``max_fanout.rpt``, ``min_period.rpt`` and ``min_pulse_width.rpt``

The Liberty models are for abstract use. Their setup and hold checks carry the block's derates, and their
clock-to-output arcs carry none, so the chip's own derates apply to them. Timed that way, every port check of
the models agreed with sign-off's port timing of the same layout within 14 ps at ss, 8 ps at tt and 6 ps at
ff, in both modes and both revisions (run r26). The SPEF files equal sign-off's own extraction line for line, but for the date. The models
were written without driving cells, so the chip times its own drivers into the block's pins.

Each model was written in a session with only its own corner loaded. With several corners loaded, the fast
model would get the slow corner's clock-to-output delays and hide hold misses at the chip. The shift models
hold the shift mode's case analysis (``scan_en``, ``scan_mode`` and both resets high), so ``scan_in`` has setup
and hold checks in them and ``scan_en`` and ``scan_mode`` have none. A chip times scan into and out of the
block with the ss model for setup and the ff model for hold. The tt model is there for a chip that also signs
off at tt.

Every figure through an SRAM rests on its typical-only view and is an estimate. The constraints derate the
macros at tt as well, as sign-off times them there, so the tt models are pessimistic on those paths.

The two SDCs go with the netlist and the SPEF files, for flat timing of the block inside the chip, with the
kit's cell Liberty of the corner and the macros' Liberty. Their port delays name reference pins of the block's
own registers, which take the block's instance path at the chip. They set derates above 2 on the macros, and
a timer warns about those.

The reports are sign-off's own, collected from its output folder rather than written again by the flow, so
that the hand-off gives the authoritative figures and the drop at the workload's measured power, which the
flow does not compute. The collection fails if sign-off timed another layout than the views' netlist, or if
a mode, a corner, a report or a rail is missing. The ``max_slew.rpt`` files list the SRAMs' own 0.04 ns limit
on their address and mask pins as violated. Sign-off holds those pins to the constraints' 0.75 ns instead,
and the slew items in ``summary.rpt`` give the figures that count.
