Haedus-SEG integration notes
============================

These notes are for the chip integrator and the owner of the chip's power grid. The figures come from the flow
run named in each section (the run table is in ``runs/README.rst``).

Outline and abutment
--------------------

The block is a 4:1 strip whose long north and south edges face the enhancement and halftoning blocks. Its
outline follows from 45% starting utilization (cells, taps and macros over the core) of the synthesized
netlist. In run r04 that gave a die of 4,988.24 x 1,264.80 um with a core of 4,968.00 x 1,243.04 um
(6.175 mm2). The outline is fixed at RTL freeze.

No pin is on the north edge. Signals and clocks use met1 to met4 only. Met5 carries supply only.

Pins
----

Pins are met3 on the west and east edges and met2 on the south edge, ordered as below. Coordinates are pin
centres from the die's lower-left corner (run r04). The floorplan stage writes the full list, with each
pin's layer and position, to ``build/seg/reports/pin_order.txt``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - pins, in order
     - span
   * - west
     - ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tuser[0:1]``, ``s_pix_tlast``, ``s_pix_tdata[0:15]``
     - y = 673.20 down to 591.60, 4.08 um pitch
   * - east
     - ``m_rec_tvalid``, ``m_rec_tready``, ``m_rec_tlast``, ``m_rec_tdata[0:31]``, ``m_tag_tvalid``,
       ``m_tag_tready``, ``m_tag_tlast``, ``m_tag_tdata[0:31]``
     - y = 773.16 down to 491.64, 4.08 um pitch
   * - south
     - ``reg_rdata[31:0]``, ``reg_wdata[31:0]``, ``reg_addr[7:0]``, ``reg_irq``, ``reg_ack``, ``reg_write``,
       ``reg_req``, ``rst_reg_n``, ``clk_reg`` (west of centre, east to west); ``clk_pix`` at the centre;
       ``rst_pix_n``, ``scan_mode``, ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]`` (east of centre)
     - x = 2,262.52 to 2,564.72, 2.76 um pitch; ``clk_pix`` at x = 2,495.04

The pixel input comes from the adjacent shading-correction block with 5.6 ns of input delay, and both output
streams go to the writeback DMA with 6.25 ns of output delay, against the mean arrival of ``clk_pix`` at the
block's registers. The register port is budgeted at 10 ns each way on ``clk_reg``.

Clocks and resets
-----------------

``clk_pix`` (80 MHz) enters at the south centre and is built as one balanced tree over the whole strip.
``clk_reg`` (40 MHz) serves only the register file and the synchronizers, which stand near its pin. The two
clocks are asynchronous. Every signal between them is a four-phase request and acknowledge through two-stage
synchronizers, with data held stable while the request is up.

``rst_pix_n`` and ``rst_reg_n`` are asynchronous, active low, and each is released through its own
synchronizer. Either may be asserted alone (see the interface document). In scan mode both come straight from
their pins.

Supplies and the met5 straps
----------------------------

The block's supplies are ``VDD`` and ``VSS`` (the macros' ``vccd1`` and ``vssd1`` are joined to them). The
block's supply pins are its met5 straps, which run east to west over the whole strip and which the chip grid
continues at the west and east edges.

The static IR-drop limit is 3% of the supply per rail, with the straps fed only at the west and east die edges.
The straps are sized from that budget as follows.

- Current: the macros draw 8 mW each (eight 512x32) and 5 mW (one 256x32) at 80 MHz, 69 mW or 38 mA at
  1.8 V. With the cells' share the flow plans for 49.4 mA a rail (run r04).
- A strap of length ``L`` fed at both ends with current ``I`` drawn evenly along it drops ``I R / 8`` at its
  middle, where ``R`` is its end-to-end resistance. Met5 has about 0.0285 ohm a square.
- Half the 54 mV budget, 27 mV, is given to met5, and the rest to met4, the vias and the rails. That needs
  ``W = 0.0285 * 4,988 um * 49.4 mA / (8 * 27 mV) = 32.5 um`` of met5 a rail across the strip's height.
- The grid has eight straps a rail, 4.07 um wide at a 150 um pitch (32.6 um a rail), with VDD and VSS
  straps interleaved 75 um apart.

Below met5 the grid has met4 stripes 1.60 um wide at a 112 um pitch and met1 rails along the rows. The macros'
met4 rings are reached from met5.

The chip grid must continue every strap at both the west and east edges, at the strap's full width. A strap fed
at one end only drops four times as much. The feed points that sign-off uses for the drop check are the straps'
west and east ends, listed in ``signoff/seg.toml``.

Scan
----

The block has full scan on eight chains, stitched by placement. Chains 0 to 6 hold only ``clk_pix`` flip-flops
and chain 7 only ``clk_reg`` flip-flops, in proportion to the two domains' flip-flop counts, so no chain needs a
lockup latch. In run r18 chains 0 to 6 had 824 or 825 flip-flops and chain 7 had 467, with the four spare
flip-flops on the ``clk_pix`` chains. In shift mode both clocks run at 20 MHz, ``scan_mode``
and ``scan_en`` are high, and every clock gate is held open.

The tester's levels and the reset between loads are given in the Haedus-SEG interface, section Scan. In scan
mode the resets bypass their synchronizers, so at the chip level:

- ``rst_pix_n`` and ``rst_reg_n`` reach the block from the tester in test mode, and a chip reset source that
  could fall during a test (power-on, brown-out or watchdog) is blocked there.
- The tester can stop both clocks low for three shift periods (150 ns) around each reset pulse.

Spare cells
-----------

Seventy spare cells (gates and four flip-flops, inputs tied) stand beside the classifier. The ECO revision did
not need them, since it adds new cells, so they remain for a later metal-only change.

ECO revision
------------

Both revisions are delivered, the base from ``make views`` in ``build/seg/views`` and the ECO revision from
``make eco`` in ``build/eco/views``, each with GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC.
The ECO keeps the base's outline, pins and pin order, power grid, macros, clock tree and scan chains, so the
two are interchangeable at the chip level. Only header bit [17] and the class of tall text-shaped components
differ at the ports.

The change is a script on the routed base database (``flow/seg/eco.tcl``). The base netlist is flat, so the
nets that carry the text-shape test, the halftone-share test and the record load are found by simulating the
class flops' fan-in against the RTL (``flow/seg/eco_nets.py``). The height test (``y_max >= y_min + 64``) stands
beside the box registers of the statistics and the new class inputs beside the class flops. In run r13 the
change added 55 cells, removed the 6 cells of the old decision and moved none, and fill was cleared and put
back only next to the new cells. The ECO adds no flip-flop, so the scan chains and their report are the
base's. It is proved equal to the RTL with ``eco/rtl.patch`` applied.
