Haedus-SEG interface
====================

This document gives what is seen at the ports and registers of ``seg``, fully enough to verify the block
from it. The functional rules behind the streams (framing, labeling, records, tags, flow control) are in the
Haedus-SEG specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - dir
     - clock
     - edge
     - use
   * - ``clk_pix``
     - in
     -
     - south
     - pixel clock, 80 MHz
   * - ``rst_pix_n``
     - in
     - async
     - south
     - pixel-side reset, active low
   * - ``clk_reg``
     - in
     -
     - south
     - register clock, 40 MHz, asynchronous to ``clk_pix``
   * - ``rst_reg_n``
     - in
     - async
     - south
     - register-side reset, active low
   * - ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tdata[15:0]``, ``s_pix_tuser[1:0]``, ``s_pix_tlast``
     - in, out
     - ``clk_pix``
     - west
     - pixel input, AXI4-Stream. ``tdata[7:0]`` is the earlier pixel of the pair. ``tuser[0]`` marks the
       first beat of a page, ``tuser[1]`` the first beat of each line; ``tlast`` ends each line.
   * - ``m_rec_tvalid``, ``m_rec_tready``, ``m_rec_tdata[31:0]``, ``m_rec_tlast``
     - out, in
     - ``clk_pix``
     - east
     - component records, AXI4-Stream, four beats a record, ``tlast`` on the fourth
   * - ``m_tag_tvalid``, ``m_tag_tready``, ``m_tag_tdata[31:0]``, ``m_tag_tlast``
     - out, in
     - ``clk_pix``
     - east
     - block tags, AXI4-Stream, 16 tags a beat, ``tlast`` at the end of each block row
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - south
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``
     - out
     - ``clk_reg``
     - south
     - register acknowledge, read data and interrupt
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - in
     - either
     - south
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[7:0]``
     - out
     - either
     - south
     - chain outputs

Every output comes from a flip-flop, except that ``m_rec_tready`` and ``m_tag_tready`` drive the load enable
of their stream's output register.

Streams
-------

The three streams follow AXI4-Stream. Once ``tvalid`` is high it stays high, with ``tdata`` and ``tlast``
stable, until the beat is taken in a cycle with ``tready`` high. The block may wait for ``s_pix_tvalid`` before
raising ``s_pix_tready`` and may look at a waiting beat's ``tuser`` while ``s_pix_tready`` is low, so the
source must hold a beat stable once it has raised ``s_pix_tvalid``.

``s_pix_tready`` is low only between lines, for the reasons listed in the specification's flow control
section. Both output streams may be held off by their ``tready`` for any time. Records and tags are never lost
or reordered by back-pressure. A held record stream delays the labeler, and a held tag stream delays the tag
pass. Either can in time hold the input between lines, and neither can stall a line once it has started.

When both output streams are held at once, each keeps its own order, and the two streams carry no ordering
relation to each other. A record of a component is sent after the last line that holds a cell of it, and a tag
row after the block row below it has been tagged.

Record beats
~~~~~~~~~~~~

==== =====================================================================================================
beat content
==== =====================================================================================================
0    [8:0] label, [10:9] class (1 text, 2 halftone, 3 photo), [14:11] exponent, [15] incomplete,
     [16] closed at page end, [17] override, [31:18] zero
1    [11:0] ``x_min``, [23:12] ``x_max``, [31:24] ``y_min[7:0]``
2    [3:0] ``y_min[11:8]``, [15:4] ``y_max``, [19:16] exponent, [31:20] ``cells[11:0]``
3    [1:0] ``cells[13:12]``, [15:2] ``halftone``, [31:16] ``edges``
==== =====================================================================================================

Beats 1 to 3 are the record's bits 31:0, 63:32 and 95:64 as laid out in the specification. The override bit is
0 in the base revision.

Tag beats
~~~~~~~~~

Block ``16k+i`` of a row is in bits ``[2i+1:2i]`` of the row's beat ``k``: 0 background, 1 text, 2 halftone,
3 photo. Bits past the row's last block are 0.

Resets at the ports
-------------------

``rst_pix_n`` and ``rst_reg_n`` assert asynchronously and are released through two-stage synchronizers. The
table gives what the ports show. No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - event
     - pixel ports
     - register port
   * - ``rst_pix_n`` low
     - ``s_pix_tready``, ``m_rec_tvalid`` and ``m_tag_tvalid`` low at once. Beats not yet sent are lost.
     - unaffected. ``PAGES``, ``RECORDS`` and ``OVERFLOW`` read 0 after the next status transfer.
   * - ``rst_pix_n`` released
     - ``s_pix_tready`` stays low while the tables are initialized (about 520 cycles) and until a fresh
       configuration has arrived from the register side. The first beat offered after that is taken, and must
       be a page start.
     - the register side answers the pixel side's request for a configuration without any access by software.
   * - ``rst_reg_n`` low
     - unaffected. The page in progress completes on its applied configuration.
     - ``reg_ack`` and ``reg_irq`` low; registers at their reset values.
   * - ``rst_reg_n`` released
     - unaffected
     - a request raised during reset or in the first cycle after release is held by the host and served once
       the synchronized reset releases (at most two ``clk_reg`` cycles later).

Scan
----

With ``scan_mode`` high both resets come straight from ``rst_pix_n`` and ``rst_reg_n``. With ``scan_en`` high
every clock gate is open and the flip-flops shift from ``scan_in[i]`` to ``scan_out[i]`` on eight chains. The
chains and their lengths are listed in the integration notes. In functional use ``scan_mode`` and ``scan_en``
are tied low.
