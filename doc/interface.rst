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
     - pixel clock, 80 MHz (100 MHz in the grade ``seg100``)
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
0 in the base revision. In the ECO revision it is 1 when the 64-row height rule kept a text-shaped component
from the text class (specification, ECO revision).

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
     - ``s_pix_tready`` stays low while the tables are initialized (at most 520 cycles) and until a fresh
       configuration has arrived from the register side. The first beat offered after that is taken, and must
       be a page start.
     - the register side answers the pixel side's request for a configuration without any access by software.
   * - ``rst_reg_n`` low
     - unaffected. The page in progress completes on its applied configuration.
     - ``reg_ack`` and ``reg_irq`` low; registers at their reset values.
   * - ``rst_reg_n`` released
     - unaffected
     - a request raised during reset or in the first cycle after release is held by the host and served once
       the synchronized reset releases: the third ``clk_reg`` edge after release is the first that samples
       ``reg_req``.

Register port
-------------

The register port runs on ``clk_reg`` and moves one 32-bit register a transfer. ``reg_addr`` is a register
index, not a byte address. The block registers every port input at the rising edge of ``clk_reg`` and drives
``reg_ack``, ``reg_rdata`` and ``reg_irq`` from flip-flops.

Transfers
~~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` valid and holds all four until it
sees ``reg_ack`` high at a rising edge of ``clk_reg``. Edges are numbered from edge *n*, the first rising edge
at which the block samples ``reg_req`` high for the transfer.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - edge
     - host
     - block
   * - *n*
     - request sampled
     -
   * - *n+1*
     -
     - the write is performed or the read data is taken, and ``reg_ack`` rises
   * - *n+2*
     - sees ``reg_ack`` high and may change the request after this edge
     - ``reg_ack`` falls
   * - *n+3*
     - a request sampled here is a new transfer
     -

``reg_ack`` is high for exactly one cycle a transfer, from edge *n+1* to edge *n+2*. The request samples at
edges *n+1* and *n+2* belong to the finished transfer and are ignored, so a host may keep ``reg_req`` high
through the acknowledge and present the next transfer right after edge *n+2*. Back-to-back transfers therefore
take three cycles each. Every transfer is counted once.

In the acknowledge cycle of a read, ``reg_rdata`` holds the value that the register had in the cycle before
edge *n+1*. In the acknowledge
cycle of a write it is 0. Between transfers it keeps its last value.

A write takes effect at edge *n+1*. A read in the next transfer returns the new value, and ``reg_irq`` already
follows a write to ``IRQ_ENABLE`` or ``IRQ_STATUS`` in the acknowledge cycle of that write.

Resets at the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_reg_n`` is low, ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are low and no request is sampled. They
go low as soon as ``rst_reg_n`` falls. After ``rst_reg_n`` rises, the synchronized reset releases at the second
rising edge of ``clk_reg``, and the third rising edge is the first that samples ``reg_req``. A request that the
host raised during the reset, or in any cycle after it, is served normally from that edge on, so its
acknowledge is seen at the fifth rising edge at the earliest.

A transfer that ``rst_reg_n`` interrupts before edge *n+1* has no effect. A host that keeps the request up
then gets it served after the release as a new transfer. If the reset falls between edges *n+1* and *n+2*, the
host may miss the acknowledge. It then repeats the transfer after the release, and a write is performed again
on the reset register file.

``rst_pix_n`` does not affect the register port.

Registers
---------

The register file is in the ``clk_reg`` domain and is reset by ``rst_reg_n``. The configuration registers
(0x01 to 0x06) are sent to the pixel side as one bundle when software writes ``COMMIT``. Status, counters and
events come back from the pixel side in repeated snapshots.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 14 52

   * - index
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x53454701
     - block identifier
   * - 0x01
     - ``PAGE_SIZE``
     - RW
     - 0x19C81400
     - page width and height
   * - 0x02
     - ``BACKGROUND``
     - RW
     - 0x0000F020
     - histogram band and first background level
   * - 0x03
     - ``PIXEL``
     - RW
     - 0x00032830
     - pixel thresholds
   * - 0x04
     - ``CLASS_SIZE``
     - RW
     - 0x040000C8
     - text size limits
   * - 0x05
     - ``CLASS_SHARE``
     - RW
     - 0x00004040
     - text and halftone shares
   * - 0x06
     - ``TAG``
     - RW
     - 0x00183008
     - block tag shares
   * - 0x07
     - ``COMMIT``
     - W, R
     - 0x00000000
     - a write commits 0x01 to 0x06; reads commit busy
   * - 0x08
     - ``STATUS``
     - RO
     - 0x00000000
     - commit busy and pixel-side state
   * - 0x09
     - ``ERRORS``
     - RW1C
     - 0x00000000
     - sticky error events
   * - 0x0A
     - ``IRQ_ENABLE``
     - RW
     - 0x00000000
     - interrupt enables
   * - 0x0B
     - ``IRQ_STATUS``
     - RW1C
     - 0x00000000
     - interrupt events
   * - 0x0C
     - ``PAGES``
     - RO
     - 0x00000000
     - pages finished
   * - 0x0D
     - ``RECORDS``
     - RO
     - 0x00000000
     - records sent
   * - 0x0E
     - ``OVERFLOW``
     - RO
     - 0x00000000
     - overflow cells

Indices 0x0F to 0xFF are unmapped. They read 0 and ignore writes. Bits not listed below read 0, and writes to
them and to read-only registers are ignored. A write to an RW1C register clears the bits written as 1 and
leaves the others.

Configuration fields
~~~~~~~~~~~~~~~~~~~~

Each field is stored as written. The specification gives the range that the pixel side applies (for example,
the width is taken with bit 0 cleared and limited to 16 to 5,120).

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 10 36

   * - register
     - bits
     - field
     - reset
     - unit
   * - ``PAGE_SIZE``
     - 12:0
     - ``width``
     - 5120
     - pixels
   * -
     - 28:16
     - ``height``
     - 6600
     - lines
   * - ``BACKGROUND``
     - 7:0
     - ``band_lines``
     - 32
     - lines a histogram band
   * -
     - 15:8
     - ``background_init``
     - 240
     - luminance
   * - ``PIXEL``
     - 7:0
     - ``fg_threshold``
     - 48
     - luminance
   * -
     - 15:8
     - ``edge_threshold``
     - 40
     - luminance
   * -
     - 18:16
     - ``halftone_transitions``
     - 3
     - transitions a cell
   * - ``CLASS_SIZE``
     - 11:0
     - ``text_max_height``
     - 200
     - cell rows
   * -
     - 27:16
     - ``text_max_width``
     - 1024
     - cells
   * - ``CLASS_SHARE``
     - 7:0
     - ``text_edge``
     - 64
     - edges a cell, in 1/64
   * -
     - 15:8
     - ``halftone_share``
     - 64
     - halftone cells, in 1/256
   * - ``TAG``
     - 7:0
     - ``tag_background``
     - 8
     - foreground pixels, in 1/256
   * -
     - 15:8
     - ``tag_halftone``
     - 48
     - transitions, in 1/256
   * -
     - 23:16
     - ``tag_text``
     - 24
     - edge pixels, in 1/256

Status, event and counter fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - register
     - bits
     - meaning
   * - ``COMMIT``
     - 0
     - commit busy (the same bit as ``STATUS[0]``)
   * - ``STATUS``
     - 0
     - commit busy, set by a write to ``COMMIT`` and cleared when its transfer is complete
   * -
     - 1
     - a page is in progress on the pixel side, from its first beat to its end as the specification's stream
       framing defines it
   * -
     - 2
     - the pixel side has received a configuration since its reset (a committed bundle or the defaults answer)
   * -
     - 15:8
     - the background level of the band in progress, kept after the page ends, and 240 after ``rst_pix_n``
       until a page starts
   * - ``ERRORS``
     - 0
     - short line
   * -
     - 1
     - long line
   * -
     - 2
     - line start
   * -
     - 3
     - page cut
   * -
     - 4
     - outside page
   * -
     - 5
     - label overflow
   * - ``IRQ_ENABLE``
     - 0, 1
     - enable of ``IRQ_STATUS`` bit 0 and bit 1
   * - ``IRQ_STATUS``
     - 0
     - page done event
   * -
     - 1
     - any error event
   * - ``PAGES``
     - 31:0
     - pages ended, normally or cut
   * - ``RECORDS``
     - 31:0
     - records whose fourth beat has been taken
   * - ``OVERFLOW``
     - 31:0
     - cells of overflow runs

The error events are those of the specification. ``STATUS[15:1]`` and the three counters are the pixel side's
values as of its last snapshot. The counters are 32 bits wide, wrap, and clear on ``rst_pix_n``.

``reg_irq`` is high when any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. It comes from a flip-flop that changes
at the same edge as the two registers.

Committing a configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes the configuration registers and then any value to ``COMMIT``. The commit copies 0x01 to 0x06
into a held bundle and sends it to the pixel side in one handshake. The pixel side keeps the bundle as its
received copy and applies it when it takes the first beat of the next page. A page therefore runs on one whole
configuration.

Commit busy reads 1 from the transfer after the ``COMMIT`` write until the handshake is back to idle. That is
about 9 ``clk_reg`` cycles after the acknowledge of the write, and at most 16, while the pixel side is out of
reset and no other commit is queued. By the time commit busy reads 0 the pixel side holds the new bundle, so
every page whose first beat is taken after that read runs on it. A page whose first beat was taken before the
bundle arrived runs on the earlier bundle, also when that beat cuts a page and is held while the cut page ends.

Software must not write the configuration registers while commit busy is set. A commit loads the held bundle
from the registers when its handshake starts, so such a write lands in the queued commit or in a later one,
and the pixel side can receive a bundle in which some registers are old and others new.

A ``COMMIT`` write while commit busy is set is queued, one deep. When the handshake returns to idle the held
bundle is loaded again from the registers and sent, and commit busy stays set until that transfer too is
complete. Further commits while one is queued join it.

Status and events
~~~~~~~~~~~~~~~~~

The pixel side counts pages, records and overflow cells, keeps its background level and busy state, and
collects its error and page-done events. It takes a snapshot of all of them, sends it to the register side,
and takes the next snapshot as soon as the handshake is idle again, about every 8 ``clk_reg`` cycles. Events
that arrive in the cycle of a snapshot go into the next one. The register side replaces ``STATUS[15:1]`` and
the counters with each snapshot and ORs its events into ``ERRORS`` and ``IRQ_STATUS``. An error event sets its
``ERRORS`` bit and ``IRQ_STATUS[1]``, and a page end sets ``IRQ_STATUS[0]``, within 16 ``clk_pix`` cycles and
then 16 ``clk_reg`` cycles of the beat that raises it. A short line's event counts from the end of its pad, and
a page cut or line start that the block sees while ``s_pix_tready`` is low counts from the beat's first offer.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Either reset also stops the handshakes in both directions, and they start again from idle once both resets
are released. The copies of the configuration, the counters and the pending events stay with their own
domain.

- ``rst_reg_n`` alone resets every register to the values above. The pixel side keeps its applied and received
  copies and carries on. Nothing is sent to it until the next commit. ``STATUS[15:1]`` and the counters read 0
  until the first snapshot after the release, which arrives within about 8 ``clk_reg`` cycles. Events that the
  pixel side had already placed in a snapshot under way are lost with the reset. Later events are reported
  after it.
- ``rst_pix_n`` alone resets the received and applied copies to the reset values of the table and clears the
  counters and pending events. Once released, the pixel side asks for a fresh copy and takes no beat until it
  has one. The register side answers with the held bundle of its last commit, or, if there has been no commit
  since ``rst_reg_n``, with a defaults answer under which the pixel side keeps the reset values. ``STATUS[2]``
  then reads 1 after the next snapshot, and the counters read 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - commit during a page
     - the page in progress keeps its configuration until its end-of-page work is done. Every page start, a
       held one that cuts a page included, applies the newest bundle that the pixel side received before the
       cycle in which the page's first beat is taken. A bundle received in that cycle or later, during the hold
       included, applies from the following page.
   * - a bundle arrives in the cycle of a page start
     - that page runs on the previous received copy, and the following page on the new one
   * - commit while commit busy is set
     - queued one deep, then sent with the register values at the start of its handshake
   * - read of a counter while it moves
     - the value of the last snapshot, taken at most 16 ``clk_reg`` cycles before the acknowledge. The three
       counters, ``STATUS[15:1]`` and the events of a snapshot come from one pixel-clock edge.
   * - event in the cycle of a clearing write to ``ERRORS`` or ``IRQ_STATUS``
     - the bit stays set
   * - access in the first cycle after ``rst_reg_n`` rises
     - sampled from the third rising edge and served normally, with the reset values
   * - access in the first cycle after ``rst_pix_n`` rises
     - served normally. ``STATUS[15:1]`` and the counters show the last snapshot from before the reset until the
       first snapshot after the release. ``STATUS[2]`` then reads 0 until the pixel side has its fresh copy.
   * - commit while ``rst_pix_n`` is low
     - waits with commit busy set and is sent after the release, and commit busy clears at most 20 ``clk_reg``
       cycles after the release
   * - ``rst_pix_n`` during a commit's handshake, the ``clk_reg`` edge at which it starts included
     - the commit either starts whole or stays pending whole, and the held bundle is never a mixture of two
       register states. A commit that started ends its handshake, commit busy clears unless another commit is
       queued, and the pixel side receives that bundle by its request after the release, before it takes a
       beat. A commit that stays pending keeps commit busy set and is sent after the release.
   * - either reset during a status transfer
     - the pixel side takes a whole snapshot or none, and the register side keeps its previous snapshot or
       loads a whole new one. The events of a snapshot are ORed into ``ERRORS`` and ``IRQ_STATUS`` at most
       once.
   * - ``rst_reg_n`` during a commit's handshake
     - the pixel side keeps its previous received copy or takes the whole new bundle, never part of it

Scan
----

With ``scan_mode`` high both resets come straight from ``rst_pix_n`` and ``rst_reg_n``, past their
synchronizers. With ``scan_en`` high every clock gate is open and the flip-flops shift from ``scan_in[i]`` to
``scan_out[i]`` on eight chains, one bit on each rising edge of the chain's clock. The chains and their lengths
are listed in the integration notes. In functional use ``scan_mode`` and ``scan_en`` are tied low.

The tester keeps these levels:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 22 28

   * - phase
     - ``scan_mode``
     - ``scan_en``
     - ``rst_pix_n``, ``rst_reg_n``
     - clocks
   * - functional use
     - 0
     - 0
     - as the system drives them
     - ``clk_pix`` 80 MHz (100 MHz in ``seg100``), ``clk_reg`` 40 MHz
   * - shift (load and unload)
     - 1
     - 1
     - 1
     - both at 20 MHz (50 ns period)
   * - reset between loads
     - 1
     - 1
     - pulsed low as below
     - both stopped low

Both resets must be high at every clock edge while ``scan_mode`` is high. In scan mode a reset reaches the
flip-flops without its synchronizer, and its release is timed against neither clock, so a reset is applied
only with the clocks stopped:

#. After the last shift edge of a load, stop both clocks low.
#. At least one period (50 ns) after that edge, drive ``rst_pix_n`` and ``rst_reg_n`` low together.
#. Hold both low for at least one period, then drive both high together.
#. Give the first shift edge of the next load at least one period after the release.

``scan_mode`` and ``scan_en`` stay high throughout, so the clocks stop for at least three periods. Every
flip-flop with a reset or set then holds its reset value, and every other flip-flop keeps the bit it was
loaded with, so the next unload shifts out the reset state. Loads without a reset between them need no pause.
