Haedus-SEG specification
========================

Haedus-SEG finds the connected regions of a scanned page and tags its 16x16-pixel blocks while the page
streams in. Pixels arrive two per cycle, are compared with a background level taken from a histogram, and are
grouped into 2x2-pixel cells. Cells are labeled 8-connected in raster order, every live label carries a
statistics record, and each finished component leaves as a classified four-beat record. In parallel every
16x16-pixel block is tagged background, text, halftone or photo, and the tags are smoothed by a 3x3 majority
vote. The labeling follows the raster-order method with root-to-root relabelling of the reference thesis on
on-board object detection (section 6.4), and the background estimate its histogram-mode method (chapter 5).

The block is one flat level, ``seg``, on sky130hd. The pixel clock ``clk_pix`` runs at 80 MHz, or at 100 MHz in
the speed grade ``seg100`` (section 100 MHz grade), and the register clock ``clk_reg`` at 40 MHz, asynchronous
to it. Ports and registers are specified in the interface
document (Haedus-SEG interface, all sections); this document specifies what the block computes.

Terms
-----

- A *line* is ``W`` pixels, ``W/2`` beats. A *page* is ``H`` lines. ``W`` and ``H`` come from the
  configuration applied at the page's start.
- Pixel ``x`` of line ``y`` has luminance ``p(x, y)``, 0 black and 255 white. The earlier pixel of a beat is
  ``x = 2j`` and the later ``x = 2j + 1``, where ``j`` is the beat's index in the line.
- Cell ``(cx, cy)`` covers the pixels ``x = 2cx, 2cx+1`` and ``y = 2cy, 2cy+1``. A page has ``C = W/2`` cell
  columns and ``R = ceil(H/2)`` cell rows. Cell coordinates are 12 bits.
- Block ``(bx, by)`` covers the pixels ``16bx <= x < 16bx+16`` and ``16by <= y < 16by+16`` that lie in the
  page.
- ``N`` is the parameter ``LIVE_LABELS`` (384 to 512). Labels are 9-bit numbers 1 to ``N-1``.

Stream framing
--------------

Width is taken with bit 0 cleared and limited to 16..5120, height limited to 1..6600, when the page starts.

Outside a page, a beat with ``s_pix_tuser[0]`` set starts a page and is the first beat of its line 0. Any other
beat is taken and dropped, and raises the error event *outside page*.

Within a page, the first beat after a line has ended starts the next line. If that beat has
``s_pix_tuser[0]`` set, the current page is cut short: it ends after the lines received so far (event *page
cut*), and the beat starts a new page. If it has neither ``tuser`` bit set, event *line start* is raised and the
beat starts the line all the same.

Within a line, ``tuser`` is ignored and ``s_pix_tlast`` ends the line. Beats past ``W/2`` are dropped and raise
event *long line* once for the line. For every later unit the line ends at its ``W/2``-th beat. A line that ends
after ``n < W/2`` beats is padded with ``W/2 - n`` pad beats (event *short line*). Pad pixels are background: they have no foreground, edge or transition, and the
histogram does not count them.

A page ends normally after its ``H``-th line. Each page end, normal or cut, raises the *page done* event.

Pixel features
--------------

For every pixel, with ``bg`` the background level of its band:

- foreground: ``fg(x) = 1`` when ``bg - p(x) > fg_threshold`` (so never when ``p(x) >= bg``);
- edge: ``edge(x) = 1`` when ``x > 0`` and ``|p(x) - p(x-1)| > edge_threshold``;
- transition: ``trans(x) = 1`` when ``x > 0`` and ``fg(x) != fg(x-1)``.

All three are 0 for a pad pixel, and ``edge`` and ``trans`` are 0 at ``x = 0``.

Background level
----------------

Band ``b`` of a page is the lines ``b*B .. b*B+B-1``, where ``B`` is ``band_lines`` (0 is taken as 1). The
histogram of band ``b`` counts, in 256 bins, the earlier pixel ``p(2j, y)`` of every beat of the band that is
not a pad beat.

- Bands 0 and 1 use ``background_init``.
- Band ``b >= 2`` uses the mode of band ``b-2``'s histogram: the bin with the highest count, the lowest such
  bin on a tie. If band ``b-2`` counted no pixel, band ``b`` keeps band ``b-1``'s level.

The histogram memory holds two banks. Band ``b`` counts into bank ``b mod 2``. The mode search of band ``b``'s
bank reads and clears it in the idle cycles between the lines of band ``b+1``, and must end before band
``b+2`` begins. At a page end both banks are cleared before the next page's first line is taken.

Cells
-----

For each cell, over its four pixels: ``fg`` is the OR of the foreground bits, ``edges`` the number of edge
pixels (0 to 4), and ``transitions`` the number of transition pixels. The cell is *halftone* when it is
foreground and ``transitions >= halftone_transitions``. When ``H`` is odd, the last cell row has only its
first line, and the missing line's pixels count as pad pixels.

The first line of each pair is stored in the pair memory as six bits a beat (two foreground, two edge and two
transition bits), five beats a word. The second line reads each word back and writes its five cells in place,
so the same memory holds the cells until the labeler has read them.

Labeling
--------

Cells are labeled in raster order: cell rows in order, and within a row ``cx`` ascending.

Label state
~~~~~~~~~~~

Every label is *free* or *live*. A live label has a parent, which is the label itself for a *root*. A live label
also has four flags: *active* (a cell of the current row has it), *incomplete*, *held* and *linked* (it was
linked under another label during the current row). The free labels form a stack. At a page start every label
is free and the stack holds ``1, 2, .. N-1`` with 1 on top.

The *row store* holds one value per cell column: background, *overflow*, or a label. Before cell row 0 every
entry is background. ``find(l)`` follows parents from ``l`` to its root.

Cell rule
~~~~~~~~~

For each cell the upper neighbours are, in this order, upper-left ``(cx-1, cy-1)``, upper ``(cx, cy-1)`` and
upper-right ``(cx+1, cy-1)``, read as the row store's values for the previous row. Neighbours outside the
page are background. A *run* is a maximal sequence of foreground cells in one row, and the run label is
carried from cell to cell.

A background cell writes background to the row store and ends the run.

A foreground cell is handled in four steps.

1. If the cell starts a run and at least one upper neighbour holds a label, the run label is ``find`` of the
   first such neighbour. If the cell starts a run and no upper neighbour holds a label, the run takes the
   label on top of the free stack, which becomes a live root with cleared flags and an empty record. If the
   stack is empty, the run is an *overflow run* to its end, and the error event *label overflow* is raised.
2. For a labeled run, every upper neighbour that holds a label ``u``, in the order above, is merged: with
   ``r = find(u)``, if ``r`` differs from the run label ``a``, the larger of ``a`` and ``r`` gets the smaller as
   its parent and its linked flag set, and the run label becomes the smaller. At most one merge happens for a
   cell.
3. The incomplete flag is set on the run label when an upper neighbour is an overflow cell. For an overflow
   run, it is set instead on ``find(u)`` of every upper neighbour ``u`` that holds a label.
4. A labeled run's cell gets the run label as it stands after step 2: the row store takes it, the label
   becomes active, and the label's record is updated with the cell (see Statistics). An overflow run's cell
   writes overflow to the row store and counts one overflow cell.

Row resolution
~~~~~~~~~~~~~~

After each cell row, once every update of the row has reached the records, the resolver makes two passes over
the live labels.

The descending pass visits ``l = N-1`` down to 1. A label is *held* when it is active or a held label has set
its held flag. For each live label:

- if it is held and not a root, its parent's held flag is set;
- if it is linked, its record is merged into its parent's record (see Statistics), its own record becomes
  empty, its parent's active and incomplete flags take the OR of its own, and its linked flag is cleared.

The ascending pass visits ``l = 1`` to ``N-1``. For each live label:

- a held root stays, with its active and held flags cleared;
- a root that is not held has no cell in this row: its component is *closed*, its record leaves as a component
  record (with the incomplete flag), and the label is freed;
- a held label that is not a root gets its root as its parent (its parent is already a root or points straight
  at one, because parents have lower numbers), and its flags are cleared;
- any other label is freed.

A freed label gets an empty record and is pushed on the free stack, so after a pass the most recently freed,
highest label is on top. Closed components leave in ascending label order within the pass. A label that was
linked during a row and is still pointed through by a held label is held in that row's pass and is freed in a
later pass, once nothing points through it. The free stack is threaded through the equivalence memory, so a
freed label's parent entry is no longer readable.

Root searches
~~~~~~~~~~~~~

The labeler needs ``find`` of every label run of the row above, and within a row links keep changing the roots.
After a pass every live label is a root or points straight at one, so only the row's own links can lengthen a
search. We keep them short with *anchors*.

The equivalence memory holds a 16-bit entry a label: the parent field in bits 8:0, then the live, linked, held,
active and incomplete flags in bits 9 to 13. During a row the parent field of a label linked in that row does not
hold its parent. It points at its set's anchor, a label of the set linked in the same row, whose field holds the
set's root, and the root's field holds the anchor, with bit 15 set. The parent that the link gave the label goes
to a byte above the row store in the row RAMs (label ``l`` in byte ``l mod 4`` of word ``427 + l / 8`` of row
RAM ``(l / 4) mod 2``), with its bit 8 in bit 14 of the entry. The resolver reads these bytes beside each table word in
both passes and takes them as the parent of every linked label, so the passes do exactly what section Row
resolution states, and they rewrite every entry that the row changed.

A link picks the merged set's anchor from what the labeler knows of the two roots:

- when the set at the upper right has an anchor, that anchor stays. The set was met earlier in the row, so the
  run's own set lies between two of its cells in the row above and is not met again in this row, since two
  regions of a page cannot cross. The run's anchor is dropped;
- otherwise the run's set keeps its anchor if it has one;
- otherwise the label that is linked becomes the anchor.

The linked label's field takes the anchor, and the root's entry takes the anchor and bit 15. While a run goes on,
its root changes at every link to a smaller root, and its anchor's field would need a write each time. The run's
anchor and root stay in registers instead, which answer every search that reaches the anchor, and the anchor's
field is written once, as one byte, when the run ends. A one-byte write cannot carry the field across 256, so
when the root falls below 256 the old root becomes the anchor and the earlier anchor is pointed at it. A set's
root crosses 256 at most once.

So during a row every label reaches its root through at most four fields: its own, its row-start root's, at
most one earlier anchor and the anchor. A search reads at most five table words. ``model/search_check.py`` keeps
these fields beside the model's parents and checks every search within the slots' reach against the model's
root; on the chain, teeth, worst-search and random pages no search passed more than three fields (run r50).

Page end
~~~~~~~~

After the pass of a page's last cell row, a page-end pass closes every remaining live root in ascending label
order, with the record's page-end flag set. Every label is then free, every record is empty, and the free
stack is back to its page-start order.

Statistics
----------

Each live label has a 96-bit record:

==============  ========  =================================================
field           bits      content
==============  ========  =================================================
``x_min``       11:0      least cell column
``x_max``       23:12     greatest cell column
``y_min``       35:24     least cell row
``y_max``       47:36     greatest cell row
``exponent``    51:48     shared exponent ``e`` of the three counts
``cells``       65:52     foreground cells counted, 14-bit mantissa
``halftone``    79:66     halftone cells counted, 14-bit mantissa
``edges``       95:80     edge pixels of the cells counted, 16-bit mantissa
==============  ========  =================================================

An empty record has ``x_min = y_min = 4095``, ``x_max = y_max = 0`` and every count and the exponent 0.

Cell update
~~~~~~~~~~~

A cell ``(cx, cy)`` with ``edges`` and ``halftone`` updates its label's record at exponent ``e``:

1. the box takes the cell: ``x_min = min(x_min, cx)`` and likewise for the other three bounds;
2. the cell is *sampled* when the top ``e`` bits of the 16-bit hash
   ``(cx * 0x2F1D + cy * 0x9B75) mod 65536`` are all zero (every cell at ``e = 0``);
3. a sampled cell gives ``c' = cells + 1``, ``h' = halftone + (halftone cell ? 1 : 0)`` and
   ``g' = edges + cell edges``. If ``c'`` reaches 16384 or ``g'`` reaches 65536, all three are halved (shift
   right by one) and ``e`` rises by one; otherwise they are stored as they are. At ``e = 15`` a cell that would
   reach either limit is not counted.

So a record at exponent ``e`` counts about one cell in ``2^e``, chosen by position, and every count stays an
exact integer. A full page of 8.4 million cells ends near ``e = 10``. The cells sampled at ``e + 1`` are a
subset of those sampled at ``e``. The hash's top bits spread evenly over every phase of a periodic screen. A
rule on the low bits of the coordinates (``cx XOR cy``, say) picks one phase of any screen whose period is a
power of two cells, and reads a 25% share as 50%.

Merge
~~~~~

Merging record ``b`` into record ``a`` takes the least and greatest bounds. The counts are aligned to
``e = max(e_a, e_b)`` by shifting the other record's three mantissas right by the difference ``n``, and then
added. If the sum of cells reaches 16384 or the sum of edges reaches 65536, all three sums are halved and ``e``
rises by one (at ``e = 15`` they saturate at 16383, 16383 and 65535 instead).

The alignment rounds at random rather than down. With ``t`` the top ``n`` bits of the hash of ``b``'s far
corner, ``(b.x_max * 0x2F1D + b.y_max * 0x9B75) mod 65536``, a shifted mantissa ``m`` becomes
``floor(m / 2^n)``, plus one when ``m mod 2^n`` is greater than ``t``. Over pseudo-random ``t`` this adds
``m / 2^n`` on average. Plain truncation would lose up to one count at exponent ``e`` in every merge, so a
component that gathers many small pieces (10,000 pieces of 60 halftone cells merged into a solid record at
``e = 6``, say) would keep none of them, and read a 48% halftone share as 0%. The hash is that of the cell
sampling, and ``b`` is taken at its far corner because a large component that is merged in row after row
under new labels still moves that corner every row.

Shares taken from a record (halftone cells over cells, edges over cells) are exact below 16384 counted cells.
Above that they are estimates. On screens, photos, random patterns and merged pieces they stay within 0.02 of
the exact halftone share and within 0.08 of the exact edges a cell, which is 0.02 of the four edge pixels that a
cell can hold (run r11). Both bounds are absolute, because a count sampled at one cell in ``2^e`` cannot stay
within a fixed fraction of its own value when few cells have edges. A layout whose halftone cells are the cells
that the hash samples can read any share, since no sampling by position bounds every layout.

Classification
--------------

A closed component is classed from its record, with the configuration that was applied at its page's start.
With ``height = y_max - y_min + 1`` and ``width = x_max - x_min + 1`` in cells, ``c``, ``h`` and ``g`` the three
mantissas:

- it is *text-like* when ``height <= text_max_height``, ``width <= text_max_width`` and
  ``64 * g >= text_edge * c``;
- it is *halftone-like* when ``256 * h >= halftone_share * c``.

The class is text (1) if text-like, else halftone (2) if halftone-like, else photo (3).

Component record
----------------

Each closed component leaves on the record stream as four 32-bit beats, ``m_rec_tlast`` on the fourth:

====  ==========================================================================================
beat  content
====  ==========================================================================================
0     header: [8:0] label, [10:9] class, [14:11] exponent, [15] incomplete, [16] page end,
      [17] override (0 in the base revision, see ECO revision), [31:18] zero
1     record bits 31:0
2     record bits 63:32
3     record bits 95:64
====  ==========================================================================================

Records leave in the order in which their components close: pass by pass, ascending label order within a
pass. A component whose cells touched an overflow cell, in any of its merged labels, has the incomplete flag.

ECO revision
------------

Both revisions ship. The ECO revision changes one classification rule and nothing else. A component whose
box spans more than 64 cell rows (``height > 64``) is never text-like: with the other tests as above it is
classed halftone if it is halftone-like, and photo otherwise. Header bit [17] (override) is 1 when this rule
changed the class, that is when the component passes the base revision's text-like test and its height
exceeds 64.

The change is made on the routed base database, as the integration notes describe, and is proved equal to
the base RTL with this rule, which ``eco/rtl.patch`` gives. The limits for it are those of the base, with the
macros, pins, power grid and clock tree frozen, at most 150 cells added and at most 400 cells moved.

Block tags
----------

For block ``(bx, by)``, ``n`` is its number of pixels in the page (pad pixels included), and ``F``, ``E`` and
``T`` are its numbers of foreground, edge and transition pixels. Its tag is:

- background (0) when ``256 * F < tag_background * n``;
- else halftone (2) when ``256 * T >= tag_halftone * n``;
- else text (1) when ``256 * E >= tag_text * n``;
- else photo (3).

Blocks at the right and bottom edges of the page are partial, and their thresholds scale with ``n`` as written.
The last line of a page ends a block row, whatever the height.

The vote replaces each tag by the majority of the tags before the vote in its 3x3 neighbourhood. Neighbours outside the page are not
counted. If one tag value has more votes than every other, the block takes it; on any tie it keeps its own
tag.

Tag rows leave on the tag stream, one row of ``ceil(W/16)`` blocks at a time, as ``ceil(W/256)`` beats. Beat
``k`` carries blocks ``16k .. 16k+15``, block ``16k+i`` in bits ``[2i+1:2i]``, with zeros past the row's end, and
``m_tag_tlast`` marks the row's last beat. Each page gives ``ceil(H/16)`` rows. Row ``by`` is voted, and
leaves, once row ``by+1`` has been tagged, or at the page end for the last row.

Flow control
------------

Beats of a line are taken at one a cycle. ``s_pix_tready`` comes from a flip-flop and is low only between
lines (after a line's last beat has been taken and before the next line's first beat), for these reasons:

- reset, table initialization, or no configuration received since the pixel-side reset;
- for at least one cycle after the last beat of every line of a page (eight after the line's ``W/2``-th beat in
  this implementation, which lets the feature pipeline drain before the units report whether the next line may
  start). A beat with
  ``s_pix_tlast`` that is dropped outside a page does not lower it;
- while a short line is padded;
- when the next line is the first line of a cell pair and the labeler has not yet read every cell of the
  previous cell row (the labeler then lags by more than a line, for instance because it waits for the
  resolver, which waits for room in the record output);
- when the next line begins a band and the mode search of the band before the previous one has not ended, and
  at a page start until both histogram banks are clear;
- when the next line begins a block row and the tagger has not finished the previous block row's tag pass, or
  the tag output has no room for a whole row;
- at a page end, until the end-of-page work of the front end, cell forming and tagger is done.

The block may look at a waiting beat's ``tuser`` while ``s_pix_tready`` is low. Records never hold the input
directly.

A page cut is the one exception to the rule above. When the beat that cuts a page is seen while
``s_pix_tready`` is still low, the page is ended before the beat is taken. When it arrives after
``s_pix_tready`` has risen, it is taken and held, and ``s_pix_tready`` stays low after that first beat until the
cut page's end-of-page work is done. Refusing every line start until its ``tuser`` has been seen would avoid
this, but would cost one refused beat a line in normal operation.

At a 5,120-pixel width and a 3,584-cycle line pitch, with both outputs ready, every reason but the labeler's
stays within the idle cycles of a line. The labeler's depends on the page, and no bound keeps it within them for
every page (section Throughput and cycle budgets), so this pitch is not promised for every page. Narrower lines
may come sooner and are then held between lines as needed. No pitch shorter than 3,584 cycles is promised for
them.

The first line of the next page can wait for the end-of-page work. A line is due at the later of its slot and
the previous line's first beat plus 2,568 cycles. With 5,120-pixel lines the first line of a page is taken at
most 300 cycles after it is due when the page before has an even height, and at most 850 cycles after it is
due when that page has an odd height, at either clock. The labeler starts the last cell row of a page of odd
height at the first beat of that row's only line, so the odd bound covers the resolver pass before that row,
which can close 511 components (``make bench-line-slots``: 295 and 812 cycles at worst).

Two cases fall outside these bounds. A page cut after an odd number of lines starts its last cell row only at
the cut, so the second line pair of the next page can be held (771 cycles in run r44). A page of one line
starts its only cell row at its first beat and waits for the end-of-page pass of the page before, which takes
four cycles for each component that it closes, so one-line pages that each close hundreds of components fall
behind their slots.

Configuration
-------------

Software writes the configuration registers and then the commit register. The commit sends the whole
configuration to the pixel side as one transfer, and the pixel side applies the latest received copy when it
takes the first beat of a page. A page therefore never runs on parts of two configurations. Each load that
crosses between the clock domains is decided by one flip-flop that the other domain's reset does not clear, so
a reset of either domain at any moment leaves a bundle or a status snapshot whole or untouched (``make
check-reset-crossings`` lists every such load). The interface document gives the register-level rules.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a synchronizer.

- ``rst_pix_n`` alone abandons the page in progress: every ``tvalid`` and ``s_pix_tready`` drop, records and
  tags not yet sent are discarded, the pixel-side counters clear, and the tables are initialized again
  (``s_pix_tready`` stays low until that is done). The register file is kept. The pixel side then asks the
  register side for a fresh copy of the configuration and takes no beat until it has one. While the register
  side is itself in reset, that wait lasts until its reset is released.
- ``rst_reg_n`` alone resets the register file and holds ``reg_ack`` low. The page in progress continues on
  its applied configuration, which is kept until the next commit.

Clock gating and scan
---------------------

The labeler, resolver, statistics, tagger and the register banks run on gated clocks that stop while they are
idle. Gating has no visible effect at the ports. Each gate is one latch-based clock gate cell behind a wrapper,
enabled by its unit's own work: a cell or pending work for the labeler, a pass request or pending work for the
resolver, an update, a command or a record in the pipeline for the statistics, a feature beat, a page end, an
accumulation, a tag pass or a vote for the tagger, and a register write or reset for the banks. The front
end, cell forming, classifier, record and tag outputs and the synchronizers work on every beat of a line and
are not gated. Of the 6,482 ``clk_pix`` flip-flops, 3,265 are gated, three of them in the RAM wrappers of idle
read ports (section Clocks).

The table gives each gate's share of clock edges on the bench's sustained workload and the power that it saves
there, from sign-off's activity and power of the routed layout at tt (``make clock-gates``). The saving is the
gated branch's clock power, its clock buffers and its flip-flops' internal power, times ``1 / share - 1``, so it
is an estimate. The register banks' gate stays closed through the workload, which writes no register.

====================  ===========  ==============  ==========  ==================  ===================
gate                  flip-flops   macro clock     enabled     saved at 80 MHz     saved at 100 MHz
                                   pins                        (run r52)           (run r52)
====================  ===========  ==============  ==========  ==================  ===================
labeler               1,421        4               49.7%       4.10 mW             5.38 mW
resolver              471          0               13.7%       2.15 mW             2.85 mW
statistics            856          6               30.8%       3.26 mW             4.21 mW
tagger                517          1               72.4%       0.73 mW             0.99 mW
register banks        127          0               0%          --                  --
all                   3,392                                    10.24 of 27.23 mW   13.44 of 34.99 mW
====================  ===========  ==============  ==========  ==================  ===================

The four gates of the idle read ports (section Clocks) are not in the table: each clocks one macro pin, is open
only in reset, and what it saves is in the macros' power, which the table leaves out. Two of them stand behind
the labeler's gate and one behind the tagger's, so those groups each clock that many macro pins fewer than in
release 1.2, and their ``p1_pending`` flip-flops add two and one to the labeler's and the tagger's flip-flops.

The last row sets the saving against the standard cells' power on the workload, gates in. The 100 MHz grade adds
no flip-flop, so its gated groups are the base's, and the clock check counts 6,482 flip-flops on both grades.
Antenna diodes and cells with an open output that the router's antenna repair puts on gated leaves are counted
apart.

For test, every flip-flop is on one of eight scan chains, the four spare flip-flops beside the classifier
included, which are clocked from ``clk_pix`` with their data input tied low. With ``scan_mode`` high both
resets come straight from their ports, and with ``scan_en`` high every clock gate is open. No chain mixes the
two clock domains. The tester holds both resets high at every clock edge while ``scan_mode`` is high, and
applies a reset between loads only with both clocks stopped (interface, section Scan), which is why the
shift mode's constraints hold the resets inactive.

Throughput and cycle budgets
----------------------------

A full line is 5,120 pixels, 2,560 beats, at a pitch of 3,584 cycles, which leaves 1,024 idle cycles a line.
A 6,600-line letter page then takes 6,600 x 3,584 x 12.5 ns = 0.296 s, against 0.300 s a side at 100 duplex
pages a minute.

A cell row spans two lines, 7,168 cycles. The labeler starts a row 12 cycles after the first beat of the row's
second line and takes one cell a cycle, 2,560 cycles a row when it never waits. It must have taken the row's
last cell before the next pair's first line starts, so the cycles that a row waits, together with any lateness
of its start, can come to 1,005 before a line is held. The review bench prints the least margin of a run, the
cycles from a row's last cell to the next line start of its page, which is 1,008 less the row's lateness and
waits (``labeler_row_margin_worst``; a line is held when it would fall below 3).

The labeler waits for a cell in these cases:

- the row store reads the row above two words ahead of the cells, and each read takes three cycles, so the
  read-ahead has no slack. A read that meets the write of the row's own labels to the same row RAM waits a
  cycle, and the labeler waits with it unless its slots are ahead. Under runs of the row above a few columns
  apart this happens once every six columns, about 430 cycles a row;
- a label of the row above needs about five cycles from the row store to its slot, and its table read has the
  lowest priority on the read port, after search steps and free-stack links, and after any write of the same
  table word;
- a root search that the prefetched read does not settle costs two cycles for each further table read, and it
  reads at most five words (section Root searches), so it ends at most ten cycles after its first read. A
  search that reaches a label found by one of the last four searches stops there;
- a link writes two table entries and a run whose root moved writes its anchor's field when it ends, against one
  write a cycle through a queue of three. A run of single cells that each link a new label costs about one
  wait a link.

The free-stack prefetch and the merge-parent queue have not been seen to stop a cell. The losses share the
slots' lead, so they do not add up in the same columns, but each can recur along the whole row.

After the row's last cell the resolver makes its passes, and the labeler starts the next row at the later of
the passes' end and that row's own start. The next row's lateness is then the row's lateness and waits plus the
passes, less 4,603 cycles, where that is positive. With the record output ready the passes cost:

========================================================  =========================================
step                                                      cycles
========================================================  =========================================
request                                                   1
first table word of each pass                             4
a word whose two labels are both skipped                  1
any other word                                            2, one a label
descending pass, a linked or held label not a root        3 more, the parent's entry read and written
descending pass, refill of the read queue                 up to 4 a refill, at most 1 a word
ascending pass, a held label not a root                   3 more, the root read and the entry written
ascending pass, a closed component                        5 in a run of closes, the first two free
record merge, output beats                                0, the statistics unit keeps pace
end                                                       1 to 6
========================================================  =========================================

The most is 4,349 cycles, for one set of 511 labels in which every label but the root is held and not a root,
which a row that links 510 labels leaves (``deep_chain`` takes 4,346, run r53). The requirements ask the
resolver to finish a cell row within one line pitch, 3,584 cycles, and these passes can take 765 more. The
design gives them the first line and one idle gap of the next pair instead, 4,608 cycles, of which the pass
request and the next row's start take 5. The next row starts late only by what the row's lateness, waits and
passes together take past 4,603 cycles. A record output that is not ready slows the closes, and the labeler
then falls behind as section Flow control describes.

We have no bound on a row's lateness and waits that holds for every page, so the full-width pitch is not
promised for every page. The pages of ``make bench-search-worst`` hold no line. The worst
known leaves 66 cycles of margin: a row that links a ladder of 510 lines beside a comb's teeth waits 436
cycles, its passes take 4,340, and the solid run of the next row starts 173 cycles late and waits 769
(``search_worst_rung``, run r53).

The histogram takes one sample a cycle into one bank. The mode search reads and clears 256 bins, about 260
cycles, within the 1,024 idle cycles after one full line. The tag pass of a block row reads and clears 320
accumulators and writes and votes the tag rows, about 700 cycles, within the idle gap of one full line.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - instance
     - macro
     - contents
     - use
   * - ``u_front/u_hist_ram``
     - 512x32
     - two banks of 256 bins, 32-bit counts
     - read (port 1) and write (port 0) every cycle
   * - ``u_cells/u_pair_ram``
     - 512x32
     - first line, 6 bits a beat, five beats a word; then five cells a word
     - port 0, about 3 accesses in 5 cycles
   * - ``u_labeler/u_row_ram0``, ``u_row_ram1``
     - 512x32
     - previous row's labels, three 10-bit fields a word, 854 words; above them the merge parents of labels linked
       in the row, a byte a label, 128 words
     - port 0, 2 accesses in 3 cycles, a merge parent in a cycle that the row leaves free, and the resolver's
       reads in its passes
   * - ``u_labeler/u_eq_ram``
     - 256x32
     - 512 16-bit entries: parent, anchor or free-stack link, flags
     - both ports
   * - ``u_stats/u_stat_ram0`` to ``2``
     - 512x32
     - 96-bit records, bits ``32i+31:32i`` in RAM ``i``
     - both ports
   * - ``u_tagger/u_block_ram``
     - 512x32
     - 320 block accumulators and the tag rows
     - port 0

The macros are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.5 um) and sky130_sram_1kbyte_1rw1r_32x256_8
(479.8 x 397.5 um). Their read data appears after the falling edge, so every read is registered beside its
macro. They have a typical timing view only, so their timing carries derates taken from the kit's cells (Clocks,
Derates for the SRAM macros) and every slack that rests on it is an estimate.

Floorplan
---------

The core is sized for 45% utilization, counting the synthesized cells, the taps and the macros, at a 4:1
aspect. With the macros' 2.467 mm2 and about 0.25 mm2 of cells (run r04) the core is 6.175 mm2.

The RTL was frozen at commit 8a5f8f4, after the first full pass to GDS and sign-off (runs r04 and r08). Its
synthesized netlist of 22,340 cells at 45% utilization fixed the die area at 6.309 mm2 (4,988.24 x 1,264.80 um,
a core of 4,968.00 x 1,243.04 um with 10.12 and 10.88 um margins). The die is the outline that the neighbouring
blocks see, so it is the die, not the core, that is the 4:1 strip. The floorplan script takes the frozen area,
sets the die height to a quarter of its width, rounds the core height down to whole rows and the core width to
sites, and adds the margins:

=====  ==========================  ==========  ======
item   width x height (um)         area (mm2)  aspect
=====  ==========================  ==========  ======
die    5,015.84 x 1,253.92         6.289       4.000
core   4,995.60 x 1,232.16         6.155       4.054
=====  ==========================  ==========  ======

The die area stays under the specification's 6.310 mm2. Starting utilization is 45.18% (run r20).

From the freeze on, an RTL change needs a reason from a report, a review or a failing test. The second review
of the plan (design review table, rows C1 to C6) gave one: the merge rounding of the statistics, which with
its corner hash took the synthesized netlist from 22,331 cells (run r10) to 22,842 (run r12). The third review
(rows D1 to D8) gave another: three array reads that could index past their ends now read through in-range
selects (run r15).

The macros stand in two rows, flush with the north and south core edges, west to east in the order of the data
flow:

============  ===================================  =================================================
column        north row (R0)                       south row (MX)
============  ===================================  =================================================
front end     ``u_front/u_hist_ram``               ``u_cells/u_pair_ram``
labeler       ``u_labeler/u_row_ram0``             ``u_labeler/u_row_ram1``
labeler       ``u_labeler/u_eq_ram``               none: the register port and clock pins
statistics    ``u_stats/u_stat_ram0``              ``u_stats/u_stat_ram1``
statistics    ``u_stats/u_stat_ram2``              ``u_tagger/u_block_ram``
============  ===================================  =================================================

North-row macros are R0 and south-row macros MX, so every port-0 edge (data on the south edge of an unturned
macro) faces the central channel, where each stage's logic sits between its macros. The histogram, equivalence
and statistics RAMs also read on port 1, whose data pins are on the far edge, so each of them stands about
40 um off its core edge, with its capture registers in that channel. Macros keep at least 40 um to their
neighbours for the side pins. The central channel is about 320 to 360 um high.

The slot under the equivalence RAM is left free of macros, so the register port, the clock pins and the
``clk_reg`` logic sit at the south centre. The tagger's block RAM shares the statistics column's east slot,
since the tagger takes its pixels straight from the front end and needs no neighbour of its own.

Clocks
------

``clk_pix`` enters at the south centre. At ss, every register and macro clock pin must see the clock edge within
4.5 ns of the pin, and all of these arrivals must lie within 100 ps of each other. Both are late arrivals with
the derates. The clock tree stage reports them, with each macro clock pin against the registers on its data
pins, because a half-cycle read sees that difference in full, and ``check-clock-tree`` holds the routed tree to
them on the sign-off extraction. Port budgets count from the mean arrival at the registers, so the latency
itself does not eat into them. ``clk_reg`` serves only the register file and the synchronizers, placed near its
pin.

Sinks
~~~~~

``clk_pix`` clocks 6,482 flip-flops and 14 macro clock pins that time data. Four RAMs read on port 0 only (the
pair memory, both row stores and the tagger's block memory). Runs r35 and r37 found their ``clk1`` pins,
clocked every cycle, alone on far leaves of gated trees and among the latest sinks. Their wrappers now give
port 1 clock edges only while the unit is in reset and at the first edge after it, with the port's select high,
and then hold ``clk1`` low. The macro registers its select only on a rising edge of ``clk1``, so a port that was
never clocked would keep the select that it powered up with, and a selected read port left with its clock low
could hold a word line on. Each of the four wrappers has one flip-flop, set by the reset and cleared at the
next edge, which enables a clock gate of its own. These four pins take no data and are left out of the
latency and skew targets. The clock check lists their arrivals as reset only. ``make rtl-release-equivalence``
proves the RTL equal to release 1.2's at every output and at every other macro pin.

Four clock gates on ``clk_pix`` stop their units while idle (section Clock gating and scan). Their registers lie
along the strip as the data flow places them:

==========  =========  ================  ==============================
group       sinks      x (um)            macro clock pins
==========  =========  ================  ==============================
free        3,092      60 to 4,960       hist ``clk0``, ``clk1``; pair ``clk0``
labeler     938        1,170 to 2,650    eq ``clk0``, ``clk1``; both row stores ``clk0``
statistics  856        2,600 to 4,170    three statistics RAMs, ``clk0`` and ``clk1``
resolver    371        2,390 to 2,620    none
tagger      517        2,540 to 4,720    block ``clk0``
==========  =========  ================  ==============================

Distribution
~~~~~~~~~~~~

The tree stage first stands each clock gate at the centre of its registers. The builder then builds one tree
over the strip with a skew bound of 0.1 ns, tree cells at most 1 mm apart and double spacing on its upper
half. It may copy a clock gate whose registers lie far apart, and every copy takes the gate's enable and test
enable. It estimates the wires with an extraction engine whose capacitance on routed clock nets comes within 4%
of sign-off's. The gates are reached at about 1.7 to 2.9 ns. On the tree stage's estimates the registers and
macro pins come at 3.21 to 3.46 ns at 80 MHz and 3.45 to 3.68 ns at 100 MHz (run r52). The clock gates of the four
idle read ports leave the builder's sinks and hang afterwards, each through a clkbuf_2 of its own, on the leaf
of the flip-flop that enables them.

After the detailed route, a step of our own extracts the routed tree as sign-off does and balances it
toward a window of 90 ps that ends 30 ps below the latest sink (``flow/seg/clock_balance_plan.tcl``), so that
the few latest leaves come earlier while the early ones come later. It has two parts.

- **Cell sizes, in two rounds.** Every tree cell may take clkbuf_1 to clkbuf_16 or buf_2 to buf_16, a cell
  above the leaves may also become a clock delay cell, and each clock gate and copy takes sdlclkp_1, _2 or _4
  and so moves its whole group. A size is judged on every sink below the cell's driver and kept only where
  it brings them closer to the window, keeps every sink within the routed tree's span (no sink later than
  the latest or earlier than the earliest), and gives no register or macro clock pin a slower edge than the
  worst of its kind in the tree as built. The steps at ss are coarse on their own: on the grade's routed tree
  a clkbuf_4 leaf of eight registers moves by -12 (buf_2), -7 (clkbuf_2) or +106 ps (clkbuf_1), a clkbuf_8
  leaf of 15 registers by +23 to +29 (buf_4) or +77 to +84 ps (clkbuf_4), and a clkbuf_16 that drives 25
  leaves by -23 (buf_12), -59 (buf_16) or +104 ps (buf_8) (run r41). The resized cells' nets are routed
  again, and the new routes of long upper nets move their sinks by tens of ps that the plan cannot see,
  so a second round plans again on the new extraction and corrects them.
- **Registers between leaves.** Registers then move between neighbouring leaves of one clock group
  (``flow/seg/clock_leaf_plan.tcl``): a leaf more than 80 ps below the latest sink takes registers from a
  leaf within 100 um whose sinks stay inside that window as it comes earlier. A register adds its clock pin
  (1.8 fF) and the wire from it to the nearest register of the leaf it joins (0.2 fF/um) to that leaf and
  takes the same from the one it leaves. Each leaf's load sensitivity is read from two lumped loads on its
  net, about 2 ps/fF for a clkbuf_8 leaf and 4 ps/fF for a clkbuf_4, and the registers nearest to the
  receiving leaf, 5 to 15 um from its own registers, move it by 3 to 11 ps each. A leaf takes or gives at
  most four registers, and a register moves once. A register keeps its clock gate, and the scan chains are
  not touched. Only leaf nets are routed again, and no round of sizes follows.

Each part is a plan of the open tool on the sign-off extraction, which the layout tool applies, legalizes
and routes. Every round reads the latest and earliest sinks afresh from its own extraction. The step has no
target of its own: ``check-clock-tree`` judges the routed result against 100 ps, and sign-off's ``clocks``
group holds the clock slew to 150 ps at tt and ``slack`` times every path with the moved arrivals, in both
modes and at both corners. The step works at ss, where the target is set. It finds its cells and registers
by query and visits them in name order, so a rebuild at the same thread count (eight in a release) repeats
it exactly. Both grades use these steps and settings.

Before this step (release 1.3) the balance step made one round with clkbuf cells only, never made a leaf
smaller and held every sink of a driver's group within that group's span. It took the routed trees from
226 and 219 ps to 165 and 133 ps (run r40), and stopped there: the rule on the group's span refused every
smaller cell whose siblings would come a picosecond earlier, and its window ended at the latest sink, which
on the base was a single macro clock pin. A trial of the leaves moved to a neighbouring net of their group
with a later input, instead of registers between leaves, made the routed trees 70 to 100 ps wider, since
both nets were routed again and their other leaves moved with the new load and routes (run r41).

Both grades keep the builder's own copies of the clock gates. The flow can copy a named gate by column of the
strip (five columns of 1 mm) before the tree is built, and release 1.4's base did so with the statistics' gate,
whose routed tree it narrowed (run r41). On the RTL of release 1.5 the same copy took the base's tree to 4.69
to 4.95 ns at the tree stage, over the 4.5 ns target, against 3.72 to 3.86 ns with the builder's copies (run
r45), as it had taken the grade's routed tree to 5.26 ns (run r41). No gate is named now.

At the tree stage the builder's tree ends 1.04 ns inside the 4.5 ns latency target at 80 MHz and 0.82 ns
inside it at 100 MHz on the RTL of release 1.6 (run r52), against 0.65 and 0.51 ns on release 1.5's (run r45).
Its skew there is 250 and 232 ps, against 134 and 144 ps, so the routed balance step now takes the whole
difference to the 100 ps target. The builder's latency moved between 3.4 and 4.9 ns over the candidates of run
r38 with small changes of placement, so neither margin is a budget that a later change can count on.

Clock power
~~~~~~~~~~~

The distribution was expected to save clock power at the idle read ports, whose ``clk1`` no longer toggles, and
to cost little elsewhere, since the tree keeps its structure. On the workload at tt, sign-off's power puts the
macros at 85.2 mW against 91.2 mW at 80 MHz and at 106.5 against 114.0 mW at 100 MHz (runs r37 and r38). The
routed balance step of release 1.4 moves the clock network itself from 9.63 to 9.54 mW at 80 MHz and from 11.08
to 11.12 mW at 100 MHz (runs r40 and r42), since it mostly trades sizes among cells that were already there. The
block draws 111.5 and 138.4 mW, against 117.5 and 145.9 mW in release 1.2.

Designed trunk (run r38, not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A distribution designed from the floorplan was built and routed on the grade's placement before this one was
kept. It was removed from the flow for release 1.4, and commit a2033f6 (release 1.3) holds it:

- a trunk from the pin to the middle of the central channel, then a binary tree of equal arms along the
  channel, one driver for each arm at every branch point, to a tap at the middle of each column of the strip
  (four or eight columns);
- at each tap, a copy of every clock gate with at least eight registers in the column, at their centre, and a
  buffer of its own for the column's free registers, each group cut to at most 300 registers along x;
- a local tree under each gate, copy and free buffer, built by the builder one group at a time;
- clock delay cells ahead of every group driver but the latest, sized until the group's mean arrival came
  within 20 ps of the latest group's;
- each macro clock pin on a branch of its own under its gate, fed beside the nearest leaf's parent, with delay
  cells and sizes chosen for the middle of the registers' arrivals.

The arms balanced the trunk whatever the extraction made of them, the groups of at most 300 registers came
within 5 to 30 ps inside each, and the tree stage found 175 to 266 ps over all sinks. Routed, the same trees
were 327 to 407 ps wide before the balance step and 197 to 247 ps after it, against 163 ps for the builder's
one tree on the same placement. The delay cells that aligned the groups were sized on estimates, and the short
nets from the taps to the group drivers, which no tree builder shaped, came out differently by group once
extracted. The builder's one tree was therefore kept.

In functional mode the pixel clock has 12.5 ns, of which 0.4 ns is setup uncertainty and 5% is derate. That
leaves about 10.5 ns of logic and wire a cycle, and about 4.2 ns after a half-cycle macro read with its
derate, which is why every read is registered next to its macro. The 4.2 ns is before clock skew and the
derate on the unshared clock path, which are not budgeted here: sign-off times every read and write of every
macro with its derates at ss and ff, and ``make macro-paths`` reports the worst launch and capture of each.

Derates for the SRAM macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros have a tt_025C_1v80 timing view only, while we sign off at ss_100C_1v60 and ff_n40C_1v95. We
time them with that view and derate it by factors taken from the kit's hd cells, whose libraries exist at all
three corners. The sign-off limits ask for at least 40% each way, so a late factor of 1.40 or more and an early
factor of 0.60 or less.

We compare like arcs of the hd cells between the corners: inv_2, nand2_2, buf_4 and clkbuf_4 for the gates of
the read path, dfxtp_1 clock-to-Q and dlxtn_1 enable-to-Q for the clocked read, and dfxtp_1 setup and hold for
the input checks.

- Each delay arc is timed as one stage of a chain of its own kind. At each load of the tt table the input slew
  is the slew that such a stage gives in the same library, and the clocked arcs take their clock edge from a
  clkbuf_4 stage. Loads at which the stage's slew exceeds the design's 0.75 ns are left out.
- Setup and hold cross zero inside their tables, so they are compared at the sharpest edges (0.01 ns on both
  pins), where all three libraries share the index. The macros' own checks are constant over slew.
- The late factor is the largest ss/tt ratio and the early factor the smallest ff/tt ratio. Each is widened by
  the 5% OCV that the other cells carry, because a derate on the macros replaces the global one, and rounded
  outward.

=================  ==========================  ==============  =========================================
factor             worst ratio                 with 5% OCV     applied
=================  ==========================  ==============  =========================================
late, delays       2.131 (nand2_2 fall, ss)    2.24            2.24
early, delays      0.585 (nand2_2 fall, ff)    0.55            0.55
late, checks       2.518 (dfxtp_1 setup, ss)   2.65            2.65
early, checks      0.572 (dfxtp_1 hold, ff)    0.54            0.03 ns more hold uncertainty at the macro
                                                               clock pins (0.08 ns in all)
=================  ==========================  ==============  =========================================

The macros' hold is -0.056 ns, so the early check factor moves it 0.026 ns later. A check factor under 1 would
ease a positive hold and counts as a relaxation at sign-off, so we carry this shift as hold uncertainty
instead. The setup of the macro inputs becomes 0.273 ns.

The same factors apply at both corners and in both modes, which is pessimistic for hold at ss and for setup at
ff. With the late factor a macro read takes 0.86 to 1.19 ns (0.383 to 0.529 ns at tt over the macros' load
range). After the 0.4 ns uncertainty and the read register's setup, about 4.2 ns of the half cycle remain for
the wire and any gate before that register. On the routed layout of run r14 the worst half-cycle read
(``u_stats/u_stat_ram2``, port 1) has +2.408 ns at ss, the worst macro input +2.049 ns, and the worst hold into
a macro +0.166 ns at ff (run r16). Every slack through a macro still rests on a typical view and an estimated
factor, so it is an estimate.

Power grid
----------

The grid has met1 rails, met4 stripes and met5 straps. The met5 straps are the block's supply pins and are fed
only at the west and east die edges. The static drop limit is 3% of the supply per rail, 54 mV at 1.8 V.

A strap of length ``L`` fed at both ends, with current ``I`` drawn evenly along it, drops ``I R / 8`` at its
middle. The macros alone draw 69 mW, 38 mA, and the cells add about 11 mA (49.4 mA a rail planned in run r04).
With half the budget (27 mV) given to met5 at 0.0285 ohm a square, each rail needs
``0.0285 * 5,016 * 0.0494 / (8 * 0.027) = 32.7 um`` of met5 across the strip's height. The grid has eight
4.10 um straps a rail at a 150 um pitch (32.8 um). The 1.6 um straps of a default grid would give 12.8 um and
drop 69 mV on met5 alone at the planned current, which is design review finding R5. The cells drew more than
planned on the workload (26.3 mW at tt, run r33), which puts the met5 share at about 29 mV. The grid was kept,
since sign-off's static drop on the measured current is what the 3% limit holds, and it passes with margin
(README).

100 MHz grade
-------------

The grade ``seg100`` is the base function with ``clk_pix`` at 100 MHz. It carries 5,120-pixel lines at the same
3,584-cycle pitch, so a 6,600-line side takes 6,600 x 3,584 x 10 ns = 0.237 s, against 0.240 s at 125 duplex
letter pages a minute. Everything else is as in the base: the nine macros, ``LIVE_LABELS`` = 512, two pixels a
cycle, the register port at 40 MHz, eight scan chains shifted at 20 MHz, the strip with its pins, and met1 to
met4 for signals. The grade has the base function only. The ECO revision's change is made and signed off at
80 MHz and is not part of the grade.

Budgets at 10 ns
~~~~~~~~~~~~~~~~

The port budgets keep their share of the pixel period. The clock tree targets stay as they are, because the
port budgets count from the mean register arrival and the latency itself does not enter them, so at 10 ns the
100 ps skew is 1% of the period.

========================================  ======================  ======================
item                                      80 MHz (``seg``)         100 MHz (``seg100``)
========================================  ======================  ======================
``clk_pix`` period                        12.5 ns                 10.0 ns
pixel input and ``s_pix_tready``          5.6 ns (44.8%)          4.48 ns (44.8%)
``m_rec_*`` and ``m_tag_*``               6.25 ns (50%)           5.0 ns (50%)
register port (``clk_reg``, 25 ns)        10 ns                   10 ns
crossings, resets and test inputs         12.5 ns                 10.0 ns
tree latency at ss, latest sink           4.5 ns                  4.5 ns
skew at ss                                100 ps                  100 ps
half cycle after a macro read             6.25 ns                 5.0 ns
macro power budget, 512x32 and 256x32     8 and 5 mW              10 and 6.25 mW
========================================  ======================  ======================

After the 0.4 ns uncertainty, the 5% derate and about 1 ns for the launching and capturing registers, a cycle
leaves about 8.1 ns of logic and wire, against 10.5 ns at 80 MHz. A macro read
with its late derate takes 0.86 to 1.19 ns, so after the uncertainty and the read register's setup about
3.0 ns of the half cycle remain for the wire and any gate before that register, against 4.2 ns at 80 MHz.

Pipeline
~~~~~~~~

The grade builds the base RTL unchanged, and no latency at the ports changes. Before any RTL change the
release RTL was synthesized and placed with the grade's constraints, scan flip-flops, clock gates, derates and
uncertainty in (run r34). Every unit met 10 ns at placement. The worst endpoint was the front end's edge flag
(``u_front.feat_edge[1]``, +0.124 ns), then the statistics' merge hash key (+0.500 ns); the classifier's record
header, the record output's ready, the tagger's pass and the labeler's decision all had more than 0.59 ns, and
the reset tree's worst recovery check had +2.43 ns. The same layout routed with +0.693 ns of setup and
+0.088 ns of hold at ss by the router's timing (run r34). The long paths that would need a split
read-modify-write, a pipelined reset tree or a shorter labeler decision at a faster clock therefore need none at
10 ns, and the grade keeps the base's structure, flip-flops and scan chains. Release 1.1's base and ECO
revisions build from the same RTL.

The grade's layout runs the base's scripts with its own constraints (``constraints/seg100_func.sdc`` and
``seg100_shift.sdc``) and with the settings in ``flow/seg/seg100.tcl`` over the base's.

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade builds the same tree as the base, with the same settings and the same routed balance step
(section Clocks). Until release 1.2 only the grade resized its routed tree (run r35), which took it from 198
to 166 ps by ``check-clock-tree``. Release 1.3 gave both grades one round of that step with clkbuf sizes,
gate sizes and delay cells (run r38), and release 1.4 the two rounds of sizes toward the lowered window and
the register moves between leaves (run r41).

Power grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~

With the macros at 10 and 6.25 mW and 25 mW planned for the cells, each rail carries 61.8 mA. The met5 budget of
27 mV then needs ``0.0285 * 5,016 * 0.0618 / (8 * 0.027) = 40.9 um`` of met5 a rail, so the grade's eight
straps a rail are 5.12 um wide at the same 150 um pitch.
