Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each
finding below was shown with a failing case and is fixed in the specification. Rows S1 to S6 were found later,
while the specification was written, and were handled the same way. Rows C1 to C6 come from a second review
of the plan, made after the base revision was signed off. Each of its cases was given a directed test and run
on the design: five were already handled by the specification and passed as they stood, and C4 failed in the
model and was fixed in the specification, the model and the RTL. Rows D1 to D8 come from a review of the
constraints, the flow scripts, the ECO, the equivalence job and the run records of run r14, made after both
revisions were signed off; each names the run that answers it. Rows H1 to H10 come from a reading of release
1.0 as a chip integrator would read it before accepting the hand-off. Rows K1 and K2 come from the reading of
release 1.1, and rows G1 to G9 from a review of the 100 MHz grade's section of the plan by a reviewer who had
only the requirements and the plan. Rows L1 to L9 come from a review of the clock distribution of release 1.3,
and rows M1 to M8 from a review of the routed balance step of release 1.4, each again with only the
requirements and the plan. The last column names the testbench run
(``+test=NAME``), model test or flow run that covers the finding, and its state is in the README's status
table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A U whose bottom bar starts left of its arm: a run takes label 9, links 9 under 5, then 5 under 2. No
       cell holds 5, so 5 is freed and its entry becomes a free-stack link, and 9 then translates to a free
       label that another run can take.
     - high
     - The descending pass marks every label that a held label points through as held. A label is freed
       only when not held, so a pointed-through link is freed one pass later. Under the specification's cell
       rule the cell where a link is made takes the smaller label, so every link target also holds a cell of
       that row, and the marking is a second guard. The model keeps it, and a labeler that frees linked
       labels is caught by the R1 shapes.
     - model test against a two-pass labeler (R1 shape and its A.B.C.B variant); bench run ``shapes``
   * - R2
     - 16-bit saturating counts: a 2 x 2 inch photo (360,000 cells, 10% halftone cells) stores 36,000 of
       65,535, a 55% share, and is classed halftone.
     - high
     - Three mantissas (14, 14 and 16 bits) with a shared 4-bit exponent, halved together, positional
       sampling above exponent 0, exponents aligned on merge.
     - model test of shares against the bounds of the specification's Merge section (run r11); bench run
       ``big`` (over 65,535 cells)
   * - R3
     - Holding ``s_pix_tready`` while records wait: a row closing 400 components queues 1,600 beats and
       stalls the next line by about 720 cycles.
     - high
     - Record FIFO; the resolver waits on it; the input is held only when the labeler would be overrun in
       the pair memory.
     - bench runs ``workload`` (0 stall cycles) and ``backpressure`` (no loss, stalls only between lines)
   * - R4
     - Configuration written as separate transfers tears at a page start; after ``rst_pix_n`` alone the pixel
       copy falls back to defaults.
     - high
     - Commit register sends the whole configuration as one transfer, applied at a page start; the pixel side
       asks for a fresh copy after its own reset.
     - bench runs ``commit`` and ``resets``
   * - R5
     - Met5 fed only at the strip ends: 1.6 um straps at 153 um pitch give 11.4 ohm end to end and drop 54 mV
       from the macros' 38 mA alone.
     - high
     - Met5 width and pitch derived from the budget in the specification's power section and stated in the
       integration notes.
     - sign-off ``ir`` with sources at the straps' west and east ends: 1.21% in runs r08 and r09
   * - R6
     - Back-to-back 2,048-pixel lines leave no idle cycle, so the idle histogram bank is never searched; a
       tag output held off for a block row leaves no room for the next row.
     - medium
     - Both conditions hold the input between lines.
     - bench runs ``shortlines`` and ``backpressure``
   * - R7
     - Label exhaustion splits a component into records with partial boxes and no mark.
     - medium
     - Overflow code in the row store; incomplete flag in every record that touches it.
     - bench run ``exhaust``
   * - R8
     - A 6,600-line page ends 8 lines into block row 412: the row is never tagged and its counts leak into
       the next page.
     - medium
     - A page end ends a block row; partial blocks use scaled thresholds; the last row is voted without lower
       neighbours; accumulators are clear at page start.
     - bench run ``pages``
   * - R9
     - A recycled label starts from the closed component's record.
     - medium
     - Every freed label gets an empty record.
     - model test; bench run ``exhaust``
   * - S1
     - ``s_pix_tready`` from a flop cannot fall in the cycle after a line's last beat unless the last beat's
       ``tlast`` reaches it, so the first beat of the next line could be taken before a hold reason applies.
     - medium
     - ``s_pix_tready`` is low for at least one cycle after every taken ``tlast``. This costs one cycle a line
       only on back-to-back lines.
     - bench assertion on every run (``s_pix_tready`` falls only between lines); ``shortlines``
   * - S2
     - The plan's rule that every port meets a flip-flop with no logic between cannot hold for ``m_rec_tready``
       and ``m_tag_tready``: with a registered ``tready`` the output must either drop ``tvalid`` before a
       handshake, which AXI4-Stream forbids, or send a beat twice.
     - medium
     - ``tready`` feeds the output register's load enable (two gates). The 6.25 ns input budget leaves about
       5.5 ns for it.
     - bench assertions on both outputs in ``backpressure``; sign-off ``timing`` port budgets
   * - S3
     - "The new level takes effect at the next band" depends on when the idle cycles come, so a model cannot
       predict which band gets it.
     - medium
     - Band ``b`` uses the mode of band ``b-2`` whatever the line spacing; the input is held if the search is
       late.
     - bench runs ``pages`` and ``shortlines`` (background per band against the model)
   * - S4
     - The labeler and resolver lag the front end across a page boundary, so a page's last records would be
       classed with the next page's thresholds after a commit.
     - medium
     - The classifier latches its thresholds when the labeler starts a page.
     - bench run ``commit``
   * - S5
     - A register-side reset during a configuration transfer could let the pixel side take a mix of the old
       bundle and reset values.
     - medium
     - The held bundle's data has no reset and is loaded only by a commit; only its valid flag is reset. The
       pixel side takes either the whole old bundle or the defaults.
     - bench run ``resets``
   * - S6
     - Back-to-back short lines leave no idle cycles for the tag pass at the end of a block row.
     - low
     - The input is held before the next block row until the tag pass is done, like the histogram search.
     - bench run ``shortlines``
   * - C1
     - Record back-pressure delays the resolver, the labeler starts a cell row 100 cycles before the next
       first line is due, and the row then needs 120 root-search stalls. If the first line were admitted,
       its writer would overtake the labeler and overwrite cells not yet read.
     - high
     - Already handled. A pair's first line is taken only once the labeler has taken every cell of the row
       before, so the input waits instead. An assertion in cell forming fails if a first-line word is written
       while that row is still pending.
     - bench run ``backpressure`` (``labeler_lag``: the row starts 123 cycles early and stalls 1,482 cycles);
       with the admission rule removed the assertion fires and 888 record beats come out instead of 160
   * - C2
     - A component in a page's last cell row is closed at the page end but is held, so it is not freed, and
       the row store still holds it. The next page's first row would extend it or close it a second time.
     - high
     - Already handled. The page-end pass closes every live root and frees every label whatever its flags,
       and the row store reads as background above cell row 0.
     - bench run ``pages`` (``page_turn``: a border and a blob in the last row, after a normal end and after
       a cut)
   * - C3
     - White paper on page 1 and tinted paper (180) on page 2: if band 1 took the mode of the idle bank, it
       would threshold page 2 with page 1's level (240), and the bare paper would become one component.
     - high
     - Already handled. Bands 0 and 1 of every page use ``background_init``, and both banks are cleared at the
       page end.
     - bench run ``pages`` (``page_turn``: page 2's band levels 180, 180, 183, 179, 178, 178)
   * - C4
     - A solid record at exponent 6 takes 10,000 pieces of 60 halftone cells, each merged from exponent 0.
       Each piece shifts to 0, so the record reads a 48% halftone share as 0%, against the bound of 0.02.
     - high
     - Fixed. A merge rounds the shifted mantissas up when the bits shifted out exceed the top bits of the
       position hash of the merged record's far corner, so that small records add their share on average.
       The model and the RTL follow the same rule.
     - model share check (run r11: 0.4839 before, 0.0001 after); bench run ``big`` (``merge_pieces``, which
       fails on the RTL without the rounding)
   * - C5
     - With every label live, a run starts with no labeled upper neighbour and meets root R ten cells later,
       and R has no other cell in this row. Unless R is marked, R closes with the incomplete flag clear.
     - medium
     - Already handled. An overflow run sets the incomplete flag of the root of every labeled upper
       neighbour, and a run below an overflow cell sets its own, so both parts are marked.
     - bench run ``exhaust`` (``exhaust_close``)
   * - C6
     - Software has written a new width but not yet committed when ``rst_pix_n`` is pulsed alone. A fresh copy
       taken from the register file would mix the new width with the old height; a page could also start
       before any copy arrived while ``rst_reg_n`` is held.
     - high
     - Already handled. The register side answers the pixel side's request with the held bundle of the last
       commit, which only a commit loads, and the input stays refused until a configuration has arrived.
     - bench run ``resets`` (an uncommitted width before a pixel reset; the release under ``rst_reg_n`` held
       low)
   * - D1
     - The macros have only a typical view, but were derated 10% either way for a 1.60 V, 100 C sign-off,
       while the kit's hd cells slow by 1.7 to 2.1 times on like arcs from tt to ss. Every half-cycle macro
       read was timed on the kindest model available.
     - high
     - Fixed. The late and early factors come from the kit's hd libraries (worst ss/tt and ff/tt ratio of like
       arcs, with the 5% OCV): 2.24 and 0.55 on the macros' delays, 2.65 on their setup checks, and 0.03 ns
       more hold uncertainty at their clock pins. Both modes apply them.
     - run r16 (derivation, worst macro paths before and after); run r20 (macro paths of both revisions); run
       r21 (release sign-off of both)
   * - D2
     - The four spare flip-flops were made after stitching with every input tied low, clock included, so they
       were on no chain and no clock, and the floorplan check counted only the flops that timing saw on a
       clock.
     - high
     - Fixed. The spare flops are made before stitching and the tree, clocked from ``clk_pix`` with D tied
       low, and stitched into the chains. The floorplan check counts every flip-flop and latch of the netlist.
     - ``check-floorplan`` (fails on the layout of run r14's commit: 4 of 6,237 flops on no chain); run r21
   * - D3
     - The clock tree was one stock call, with 3.69 ns of insertion and 387 ps of skew across the strip (run
       r14) against the script's own 0.3 ns bound, and no plan for the macros' clock pins, which a half-cycle
       read sees in full.
     - medium
     - Partly fixed. Two trunks designed from the floorplan (root at the pin, repeaters along the channel,
       taps by column) were built and measured, and both lost setup under the new macro derates. The adopted
       tree lets the builder copy a clock gate where its registers lie far apart and puts double spacing on
       its upper half. It met 4.5 ns of latency and 172 ps of skew at ss against a 200 ps figure that was set
       after the miss (row H6), and every macro pin was within -75 to +62 ps of its registers. A trunk of our
       own design is not in the flow.
     - run r17 (four trees from one placement); the clock report of every run (``4_cts.clock.rpt``)
   * - D4
     - The equivalence job took every open value as don't-care once the findings listed any, so a later
       open value would be proved whatever the netlist did. Three reads could index past an array's end.
     - high
     - Fixed. The three reads are in range in the RTL, the proof always runs with the open values free, and
       the job stops when the RTL leaves a value open. From run r20 to run r23 the job's layout step let
       registers go unpaired (row H2), and the labeler's retimed entry stood until run r24 (row H4).
     - run r15 (fails on the old RTL with six open values and on a written x; strict proof in 7 s)
   * - D5
     - Three mutants survived: the labeler's clock gate held open, bits 27:24 of ``RECORDS`` and the merge
       hash register's hold path.
     - medium
     - Fixed for the clock gate. The bench requires the labeler's gated clock to stop after every case, also
       on both netlists. The other two cannot be reached: the hash hold value is always overwritten before it
       is read, and the ``RECORDS`` bits need 67 million output cycles.
     - run r18 (control draw 20 of 20, was 19)
   * - D6
     - The core was 4:1 but the die, which the neighbours see, was 4,988.24 x 1,264.80 um, or 3.94:1.
     - low
     - Fixed. The die is 4:1 at the area frozen with the RTL, 5,015.84 x 1,253.92 um (6.289 mm2), and the
       floorplan check tests the die's aspect.
     - ``check-floorplan`` (fails at 3.944 on the layout of run r14's commit); run r21
   * - D7
     - The shift constraints hold both resets inactive by case analysis, a tester rule that the interface
       did not state.
     - medium
     - Fixed. The interface and the integration notes state the scan protocol: ``scan_mode`` and ``scan_en``
       high, both resets high at every clock edge during shift, and a reset between loads only with both
       clocks stopped. The scan shift simulation keeps to it and fails on a shift with a reset low.
     - run r18; ``check-scan-shift`` and its self-test
   * - D8
     - Both revisions must be built again with D1 to D7 and signed off, with the ECO's list of removed cells
       taken from its net search rather than edited by hand.
     - high
     - Done. The removed cells and the power feed points in the sign-off configurations are written from the
       build (``make signoff-config``) and compared by ``check-signoff-config``. Run r20 failed the ECO on one
       slew and its equivalence job on a gate copy; both were fixed, and the release run passed.
     - run r20; run r21 (release 1.0: SIGNOFF PASS on both revisions, every project check)
   * - H1
     - Both mode constraints set only a hold uncertainty on the macro clock pins. In OpenSTA a pin's
       uncertainty replaces the clock's, so every setup check captured at a macro clock pin was timed with
       none. Two ``dfxtp_1`` flops on a 12.5 ns clock with 0.4 ns on the clock: 11.29 ns of slack, 11.69 ns
       with ``-hold 0.08`` on the capture pin.
     - high
     - Fixed. Both modes set ``-setup 0.4`` and ``-hold 0.08`` on those pins. All 417 macro input endpoints
       lost exactly 0.400 ns in the sign-off timer on the same layout (worst +2.561 ns), and run r16's record
       now says where its 0.4 ns held.
     - run r22; runs r30 and r33 (both revisions)
   * - H2
     - The equivalence job's layout step ran in a mode that frees registers and leaves the first ticks unseen,
       for every netlist, while the job, the README and row D4 said that registers were paired.
     - high
     - Fixed. The step pairs registers one to one again and lets a paired register take its clock from the
       tree's copy of a gate. A register without a partner fails it. The placed and both routed netlists pass.
     - run r23; ``check-equivalence-selftest`` (four broken netlists, each fails); ``make equivalence``
   * - H3
     - The ECO's sign-off compared its layout with the base netlist carrying the same change, so its equiv
       check could not see an error in the change.
     - high
     - Fixed. The ECO's synthesized netlist is the patched RTL's own synthesis, built with the base run's
       operator choices so that the unchanged multiplier is built alike. Sign-off's equiv decides every
       register (6 of 6), where ``u_stats.s2_key[0]`` was undecided before.
     - run r24; runs r30 and r33
   * - H4
     - Both configurations held a retimed entry for the labeler's ``slot_dup`` and ``up_right``, with two
       different reasons, though nothing was retimed.
     - medium
     - Fixed. Synthesis numbers an unpacked array's bits over the whole array as sign-off's reader packs
       them, so the comparison pairs ``slot_dup`` in order. Both entries are gone, and rtl proves those
       registers on both revisions.
     - run r24; runs r30 and r33
   * - H5
     - Three options of the place-and-route tool that OpenROAD lacks stood in the layout scripts.
     - medium
     - Fixed. They stand in ``tools/layout_options.tcl``, which make passes to the layout steps only where
       that tool runs them, and the layout was unchanged by the move. Under plain OpenROAD the scripts ran
       from the floorplan through the clock tree after three fixes, and missed the tree's targets there.
     - run r25 (portability check, not a deliverable layout)
   * - H6
     - The skew target was raised from 100 to 200 ps in the commit that measured 172 ps, and the release's
       tree was 317 ps by sign-off's own figure.
     - medium
     - Open, listed. The target is 100 ps again. The tree is now balanced on the sign-off deck's wire
       estimates with cells at most 1 mm apart: 157 ps by sign-off and 151 ps at the tree stage. What limits
       it is the two extractions' difference on long clock nets and the builder's balance.
     - runs r17 and r28 (attempts); run r30; ``check-clock-tree`` and its ``signoff/pending`` row (row K1)
   * - H7
     - The hand-off set had no typical view and no shift-mode model, carried timing and IR only as excerpts,
       and gave the chip grid a planned current.
     - medium
     - Fixed. Typical SPEF and Liberty, shift-mode Liberty at ss, tt and ff, and sign-off's full reports of
       each revision in its views folder, all built by make and checked against sign-off. The integration
       notes give the measured current of each rail.
     - run r26; ``check-views``, ``check-view-sdc`` and ``handoff-reports`` with their self-tests; run r33
   * - H8
     - Two mutants survived with reasons but no test or proof: bits 27:24 of ``RECORDS`` and the merge hash
       register's hold path.
     - medium
     - Fixed. The register file's own bench reads both counters with bits 27:24 set and catches the first
       mutant, which sign-off's draw, limited to benches of the top, still lists. The second differs from the
       design only at the statistics RAMs' write data on cycles without a write. With that data masked, it is
       proved equal from reset at every output and RAM pin in the open tools, where the equivalence tool gave
       no answer. Sign-off's mutant draw has no key for an equivalent mutant and still lists it.
     - runs r23, r27 and r32; ``check-regs-unit``, ``check-hash-mutant-equal`` and their self-tests
   * - H9
     - The scan row gave a crossing bound, the macro paths came from an older run, the ECO's frozen check
       skipped met1 to met4 of the grid, stale comments stood in the flow, and no picture showed density.
     - low
     - Fixed. A chain path report, the macro paths and an ECO supply-shape check run in the release run, the
       comments say what the sessions do, and a density picture of the placed base is committed.
     - run r29; ``chain-paths``, ``check-eco-supply`` and their self-tests; run r33
   * - H10
     - Both revisions must be built again from a clean clone and signed off as release 1.1.
     - high
     - Both revisions were rebuilt from a clean clone and gave SIGNOFF PASS with ``--release``, with every
       project check passing. The clock skew target stays missed (row H6), so the release is not signed off
       in full.
     - runs r30 (record) and r33 (release 1.1)
   * - K1
     - The tree stage reported ``skew 151 ps, target 100: VIOLATED`` while ``make signoff`` ended "no check
       failed", and the pending row named no check that runs.
     - high
     - Fixed. ``check-clock-tree`` measures the routed tree of each grade by the specification's own measure
       (late arrivals at ss with the derates, every register and macro clock pin) on the sign-off deck's
       extraction, and fails on a missed target; its self-test moves one register's clock ahead of the tree.
       ``make signoff`` runs it for both grades and reports a failed check that ``signoff/pending`` lists as
       OPEN with its reason. Both trees miss 100 ps (295 ps at 80 MHz, 166 ps at 100 MHz), and both rows are
       listed.
     - runs r34, r36 and r37; ``check-clock-tree`` and ``check-clock-tree-selftest``
   * - K2
     - Four clock gates serve 5,770 ``clk_pix`` flip-flops, and the specification said neither which groups are
       gated nor what the gates save.
     - low
     - Fixed. The plan (Clock gating and scan) names each gate's enable and flip-flops (2,679 of the 5,770 are
       gated) and gives its enable share and saving on the workload from sign-off's activity and power: about
       9.0 mW of 26.3 mW at 80 MHz and 10.7 mW of 32.0 mW at 100 MHz. The grade adds no flip-flop.
     - runs r33 and r37; ``make clock-gates``
   * - G1
     - Moved to 10 ns, the base's sign-off slacks would be negative (+1.854 - 2.5 ns on setup, +2.049 - 2.5 ns
       at a macro input), and the grade's closure rested on placement and router figures that did not agree,
       with hold at ss only and no cell count or overflow.
     - high
     - Fixed. The grade's layout was signed off in full at 10 ns: setup +0.881 ns at ss, hold +0.079 ns at ff
       in both modes (the trial tree gave +0.804 and +0.082 ns). The run table has the
       grade's row, and run r34 gives every unit's worst path at placement and at global route. The placement
       figure is before the global route's repair, which is why the routed slack is larger.
     - runs r34, r36 and r37
   * - G2
     - The half-cycle reads at 5 ns had no figure, the macros' read window is the clock's low phase and no duty
       cycle was budgeted, and the macros' pulse-width and period checks were not mentioned.
     - high
     - Fixed. On the routed grade the worst half-cycle read has +1.909 ns and the worst macro input +1.125 ns
       at ss, and hold into a macro +0.154 ns at ff. The integration notes ask for a high phase of at most 5.5 ns at the pin. Sign-off's
       pulse-width and period checks cover the macro clock pins (0.978 ns and 1.956 ns in the typical view)
       and pass with +3.869 ns and +8.044 ns at ss; their reports are in the grade's hand-off set.
     - runs r34 and r36 (``make GRADE=seg100 macro-paths``); run r37
   * - G3
     - The tree targets were carried over without the base's miss, and the latency's effect on clock gate
       enables and on clock OCV at 10 ns had no figure.
     - medium
     - Open, listed. The grade's tree misses 100 ps after the three attempts of run r35: the adopted tree is
       150 ps by sign-off and 166 ps by ``check-clock-tree`` (189 and 198 ps with the base's settings). It
       stands in ``signoff/pending`` as ``seg100/check-clock-tree``. The clock
       gates' enables, the port paths and every register pair are timed by sign-off with propagated clocks
       and the derates on the clock paths, and pass.
     - runs r35 and r37; ``make GRADE=seg100 check-clock-tree``
   * - G4
     - Events that reach the register side at one a pixel cycle could be lost at a 2.5:1 clock ratio by a
       crossing that stretches pulses or carries one event a destination cycle.
     - medium
     - No change. Events are counted and flagged in the pixel domain and sent as one held status bundle through
       a four-phase handshake, so no event crosses as a pulse. At 10 ns the bench's runs compare the
       ``OVERFLOW`` count of every case with the model and pass, and sign-off's crossing check passes.
     - runs r36 and r37 (bench ``+test=exhaust`` and all others at 10 ns; ``crossings``)
   * - G5
     - A one-sided reset during a commit could leave the next page on part of two configurations, and the
       clock ratio moves the window.
     - medium
     - No change. The interface specifies both outcomes (section Where requests meet): the pixel side keeps
       its previous copy or takes the whole new bundle, and after ``rst_pix_n`` it receives the bundle of the
       last commit. The review bench sweeps ``rst_reg_n`` over every clock edge from the COMMIT write's
       acknowledge to 20 ``clk_reg`` cycles later, at 12.5 ns (61 steps) and at 10 ns with both phases of the
       commit edge (142 steps). Every page after the reset ran on one whole configuration (old up to 75.1 ns
       after the commit edge, new from 77.6 ns at 80 MHz), and every held transfer was acknowledged at the
       fourth edge after the release. A mutant that takes the page size a cycle ahead of the rest is caught at
       one reset time, which the locked bench's reset runs pass.
     - ``make bench-g5``, ``bench-g5-selftest``; runs r36 and r37 (``+test=resets``, ``+test=commit``)
   * - G6
     - No bench had run at the grade's clocks, on RTL or netlist, and cross-clock figures were not restated.
     - high
     - Fixed for the runs that exist. Sign-off runs every bench run at 10 ns (the bench takes the period from
       the grade's design file) on the RTL and, from random starts, on the synthesized and routed netlists; all
       pass with 0 refused beats at the 3,584-cycle pitch. The review bench runs four cases at nine other clock
       settings on the RTL: ``clk_pix`` at 12.5 and 10 ns against ``clk_reg`` at 7, 25 and 41 ns, edges
       together and apart, and three pairs that drift through every phase. All pass. The commit's busy flag
       cleared 12 ``clk_reg`` cycles after the write at 25 ns, 9 at 41 ns and 18 at 7 ns, which is faster than
       the interface's 40 MHz, so that figure does depend on the ratio and is checked only at 25 ns or slower.
       Netlists run at the bench's fixed clocks only.
     - ``make bench-g6``, ``bench-g6-selftest``; runs r36 and r37 (``bench``, ``gatesim``)
   * - G7
     - The grade's met5 plan had no margin, rested on a planned current, and widened the supply pins without
       telling the integrator.
     - medium
     - Fixed. Sign-off's drop at the workload's measured 81.1 mA a rail is 23.9 mV (1.33%), against 54 mV. The
       integration notes give the wider straps and the measured current. The plan's old met5 figure for
       default straps was also corrected.
     - runs r36 and r37 (``ir``)
   * - G8
     - The grade's ECO revision was not defined.
     - medium
     - Fixed in the plan. The grade has the base function only, and the ECO revision stays at 80 MHz.
     - plan, 100 MHz grade
   * - G9
     - A page of odd height holds the next page's first line back beyond the idle gap, while the plan said no
       flow-control reason holds a line back.
     - low
     - Fixed in release 1.5. Until then the wait was measured and reported: the review bench sends a 5,120 x 17
       page and three 5,120 x 5 pages with every line offered 3,584 cycles after the last, and each page's
       first line waited 1,588 to 1,604 cycles at both grades, against about 300 for pages of even height.
       The last cell row of a page of odd height now starts at its line's first beat, and the plan bounds the
       first line's wait at 850 cycles after a page of odd height and 300 after one of even height, from the
       cycle the line is due (run r44: 300 cycles at most on this bench, 812 on the worst case constructed).
     - ``make bench-g9``, ``bench-line-slots`` and their self-tests
   * - L1
     - The skew budget does not close: the builder leaves 90 to 110 ps on its estimates, routing moves branches
       by up to 110 ps, the balance window is 90 ps, and every routed tree in the plan misses 100 ps.
     - high
     - Closed in release 1.4: the routed balance step of rows M1 to M8 takes the trees to 81 and 69 ps by
       ``check-clock-tree`` (run r42). Until then the item stayed open and listed, as follows. The target is
       held by one measure, ``check-clock-tree`` (late arrivals at ss with the derates, registers and macro
       clock pins, on the sign-off extraction); sign-off's figure is reported beside it. The balance step makes one round, since a second round on run r35's tree found four more
       cells and no gain. Both grades' routed figures of release 1.3 stand in the README and in
       ``signoff/pending``. ``make clock-leaves`` shows why the step stops: one group alone spans more than
       100 ps in each grade (the free tree on the grade, the uncopied statistics tree on the base), and the
       cells on the early leaves come in steps of about 100 ps where 10 to 45 ps are needed.
     - run r38; ``check-clock-tree`` and ``make clock-leaves`` in run r40; ``check-clock-tree`` in run r42
   * - L2
     - A RAM port whose clock is held low never registers its select, so the port keeps the select and
       address that it powered up with, and a selected read port with its clock low may hold a word line on.
     - high
     - Fixed. An idle read port now takes clock edges while its unit is in reset and at the first edge after
       it, with its select high, and then its clock is held low (one flip-flop and one clock gate a wrapper).
       The release proof compares every other pin. A bench of its own resets the block, runs a page and
       then reads each idle port's registered select in the macro's model: all four are high, and no
       ``clk1`` rose after the first edge since the reset. With the flip-flop reset low, so that the port
       is never clocked, the bench finds three selects unknown.
     - ``make rtl-release-equivalence``, ``make bench-idle-ports``, ``bench-idle-ports-selftest``
   * - L3
     - The balance step's rule that a cell driving registers is only made larger does not by itself keep the
       registers' clock slew, since the cell's parent may be made smaller, and gates may shrink too.
     - medium
     - Fixed in the plan's wording. Every trial size is kept only if no register or macro clock pin below the
       resized cell's driver gets a slower edge than the worst of its kind in the tree as built, and the
       route stage reports slew at the sign-off extraction after the reroute, which sign-off's ``clocks`` and
       ``electrical`` groups check again. Resized cells are legalized and every net whose pins moved is routed
       again. Both grades now use one rule set.
     - runs r38 and the release run (``clocks``, ``electrical``)
   * - L4
     - A half-cycle macro read sees more than the skew figure: late launch at the macro, early capture, about
       1.5 ns of unshared path below a gate, and the falling edge's own distortion.
     - medium
     - No change to the design. The skew figure is not the read's budget: sign-off times every macro read and
       write path with its derates and both edges at ss and ff, and ``make macro-paths`` reports the worst
       launch and capture of every macro. The plan's half-cycle figure now says that it is before skew and
       derate.
     - ``make macro-paths``; sign-off ``slack`` in the release run
   * - L5
     - With gates reached 1 to 2 ns before the registers, the enable paths to the gates lose that much of the
       cycle, and paths between groups lose the derate on their unshared latency.
     - medium
     - No change. Sign-off times the enable of every gate and copy against the gate's own clock pin with
       propagated clocks and derates, and every path between groups likewise, at both grades; the worst setup
       slack is in the README.
     - sign-off ``slack`` in run r38 and the release run
   * - L6
     - The plan describes the grade's estimator and balance step as the grade's differences while the
       distribution text already uses them, so the base's settings are undefined.
     - medium
     - Fixed. Both grades now build the same tree with the same settings, and the grade's section says so.
     - plan, Clocks and 100 MHz grade
   * - L7
     - Sink and gate counts disagree between the clock gating table and the clock section, and the savings
       were measured on trees that still clocked the idle ports.
     - low
     - Fixed. The counts are restated for release 1.3 and the savings come from the release run's
       ``make clock-gates``.
     - plan, Clock gating and scan
   * - L8
     - The met5 straps were sized for a planned cell power below the measured one (26.3 and 32.0 mW at tt),
       which would put the met5 drop over its share.
     - medium
     - No change to the grid. Sign-off's static drop on the workload's measured current is what the limit
       holds, and it passes with margin at both grades; the plan's derivation now names the measured current
       beside the planned one.
     - sign-off ``ir`` in the release run
   * - L9
     - Cells with an open output that the router's antenna repair leaves on clock leaves are counted apart
       rather than removed.
     - low
     - No change. They are the router's antenna protection of long gate inputs; the clock check lists them
       apart, and sign-off's clock and electrical checks pass with them in place.
     - ``check-clock-tree`` report
   * - M1
     - The balance step moves clock arrivals after routing and judges each change by arrival, window and slew
       only. A register moved to an earlier leaf, a leaf resized, or a gate that moves its whole group shifts
       launch or capture of short paths (scan hops and synchronizer stages at ff), and the step works at ss.
     - high
     - No change to the step. Every release run times all paths with the routed arrivals in both modes at
       ss and ff (sign-off ``slack``), and the worst hold and setup of each grade stand in the README. The
       step's candidates were timed by sign-off's ``slack``, ``clocks`` and ``electrical`` groups before the
       release (run r41).
     - sign-off ``slack`` in runs r41 and r42
   * - M2
     - The window of 90 ps ends 30 ps below the latest sink, so a tree with every sink inside it may still
       span 120 ps, and the step has no exit criterion of its own.
     - high
     - Fixed in the plan's wording. Every round reads the latest and earliest sinks afresh, no change may
       move a sink past them, and the step is judged by ``check-clock-tree`` against 100 ps, which fails the
       build's check above it. Both grades' routed figures are in the README.
     - ``check-clock-tree`` in runs r41 and r42
   * - M3
     - The leaf part's load model gives a register on a 100 um wire 44 to 87 ps, not 3 to 8 ps, it leaves
       out the new wire's resistance and the rerouting of both leaf nets, and no round corrects it.
     - medium
     - Fixed in the plan's wording: a register's wire is counted to the nearest register of the leaf that it
       joins (5 to 15 um for the moved registers), and the plan's own figures of 3 to 11 ps a register are
       printed for every move. The leaf part follows the second round of sizes, so its error is not
       corrected by the step; ``check-clock-tree`` measures it.
     - ``5_4_leaves_plan.log`` and ``check-clock-tree`` in run r41
   * - M4
     - The four idle read ports' ``clk1`` pins arrive after 4.5 ns at 100 MHz, and the plan leaves them out
       of the skew target only.
     - medium
     - Fixed in the plan's wording. They take no data and are left out of both targets, and the clock
       report lists their arrivals as reset only. The balance step does not walk below their gates, so they
       never set the window.
     - ``check-clock-tree`` report
   * - M5
     - The one-gate choice for the statistics rests on tree-stage figures, and its third RAM's ``clk0``
       arrives 80 to 150 ps after its registers, which costs hold at the RAM's inputs.
     - medium
     - Measured. The statistics' gate copied by column was built through route and the balance step on the
       base and kept there, 81 ps against 82 ps for the one gate. On the grade the copy took the routed tree to
       5.26 ns, so the grade keeps the builder's copies. Sign-off times every RAM pin at ss and ff, and
       ``make macro-paths`` reports the worst launch and capture of each RAM.
     - run r41; ``make macro-paths`` and sign-off ``slack`` in run r42
   * - M6
     - The step repeats only at a fixed thread count, which the plan does not give, and the ECO revision's
       tree is frozen and never checked by the same measure.
     - medium
     - Fixed. A release builds at eight threads. The base built again at eight threads gave the same
       final DEF as at four (run r41). ``make check-eco-clock-tree`` runs the clock check on the ECO
       revision and is part of ``make signoff``; the change adds no flip-flop, so its tree is the base's.
     - run r41; ``check-eco-clock-tree`` in run r42
   * - M7
     - The slew rule is relative to the tree as built at ss, not to 150 ps at tt, and plain buffers and delay
       cells shift the falling edge, which the half-cycle reads use.
     - low
     - No change. Sign-off's ``clocks`` group holds 150 ps at tt on every clock pin, and its ``slack`` group
       times the half-cycle reads on both edges; both passed on the step's output.
     - sign-off ``clocks`` and ``slack`` in runs r41 and r42
   * - M8
     - The grade's section still describes release 1.3's step, and the clock power figures predate the
       current tree.
     - low
     - Fixed. The grade's section names the release 1.4 step, and the clock power of both grades comes from
       the release run.
     - plan, Clock tree of the grade; sign-off ``power`` in run r42
