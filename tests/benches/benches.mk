# REVIEW BENCHES
# Testbenches of design review rows G5, G6 and G9, run on the RTL in the simulator. Each has a
# self-test that runs it on a broken input and passes only when the bench fails as it should.
.PHONY: benches bench-g5 bench-g6 bench-g9 benches-selftest bench-g5-selftest bench-g6-selftest bench-g9-selftest \
  bench-search-chain bench-search-chain-selftest bench-search-teeth bench-search-worst bench-search-worst-selftest \
  bench-line-slots bench-line-slots-selftest

BENCHES_OUT := build/benches
BENCH_THREADS ?= 2
BENCH_SIM = BENCH_SIM_THREADS=$(BENCH_THREADS) nice -n 10 tools/bench_sim.sh
BENCH_RTL = rtl/seg_pkg.sv $(filter-out rtl/seg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SUPPORT := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
  tb/seg_tb_sink.sv tests/benches/seg_bench_pkg.sv tests/benches/seg_bench_harness.sv

# One run: work folder, bench, RTL files, plusargs.
bench_run = $(BENCH_SIM) $(BENCHES_OUT)/$(1) $(2) $(3) $(BENCH_SUPPORT) tests/benches/$(2).sv $(4)

# A copy of the RTL with one patch of tests/benches/mutants applied, and its file list.
define bench_mutant
	rm -rf $(BENCHES_OUT)/mutants/$(1)
	mkdir -p $(BENCHES_OUT)/mutants/$(1)
	cp -r rtl $(BENCHES_OUT)/mutants/$(1)/
	patch -s -p1 -d $(BENCHES_OUT)/mutants/$(1) < tests/benches/mutants/$(1).patch
endef
mutant_rtl = $(BENCH_RTL:rtl/%=$(BENCHES_OUT)/mutants/$(1)/rtl/%)

benches: bench-g5 bench-g6 bench-g9 bench-idle-ports bench-cut-commit bench-search-chain bench-search-teeth \
  bench-search-worst bench-line-slots

benches-selftest: bench-g5-selftest bench-g6-selftest bench-g9-selftest bench-idle-ports-selftest bench-cut-commit-selftest \
  bench-line-slots-selftest bench-search-chain-selftest bench-search-worst-selftest

# G5: rst_reg_n just after every clock edge from a COMMIT write's ack to 20 clk_reg cycles later, at
# both grades' pixel clocks. At 10 ns the commit edge takes two phases of clk_pix, and each is swept.
bench-g5:
	$(call bench_run,g5/pix12.5,g5_reset_sweep_tb,$(BENCH_RTL),+period_ns=12.5)
	$(call bench_run,g5/pix10,g5_reset_sweep_tb,$(BENCH_RTL),+period_ns=10 +phases=2)

# The pixel side takes the page size a cycle ahead of the rest, each part qualified by the live
# valid flag, so one reset in the sweep leaves a mixed configuration.
bench-g5-selftest:
	mkdir -p $(BENCHES_OUT)/selftest
	$(call bench_mutant,g5_split_bundle)
	if $(call bench_run,selftest/g5,g5_reset_sweep_tb,$(call mutant_rtl,g5_split_bundle),+period_ns=12.5) \
	    > $(BENCHES_OUT)/selftest/g5.log; then echo "the G5 bench passed the split bundle mutant"; exit 1; fi
	grep "ran on neither whole configuration" $(BENCHES_OUT)/selftest/g5/run.log
	@echo "the G5 bench fails on the split bundle mutant as it should"

# G6: both grades' pixel clocks against register clocks of 7, 25 and 41 ns at several phases (18.75 and
# 2.5 ns put rising edges together), and three pairs that drift through every phase.
g6_run = $(call bench_run,g6/$(1),g6_clocks_tb,$(BENCH_RTL),+pix_ns=$(2) +reg_ns=$(3) +reg_phase_ns=$(4) $(5))

bench-g6:
	$(call g6_run,p12.5_r25_together,12.5,25,18.75)
	$(call g6_run,p12.5_r7,12.5,7,0)
	$(call g6_run,p12.5_r41,12.5,41,5.1)
	$(call g6_run,p10_r25_together,10,25,2.5)
	$(call g6_run,p10_r7,10,7,2.3)
	$(call g6_run,p10_r41,10,41,9.9)
	$(call g6_run,p12.5_r25.004_drift,12.5,25.004,0,+drift)
	$(call g6_run,p10_r24.996_drift,10,24.996,0,+drift)
	$(call g6_run,p12.502_r7_drift,12.502,7,1.1,+drift)

# The register side's request lasts one clk_reg cycle instead of waiting for the acknowledge. A
# 25 ns pulse always reaches the pixel side, a 7 ns pulse can fall between its edges.
bench-g6-selftest:
	mkdir -p $(BENCHES_OUT)/selftest
	$(call bench_mutant,g6_request_pulse)
	if $(call bench_run,selftest/g6,g6_clocks_tb,$(call mutant_rtl,g6_request_pulse),+pix_ns=12.5 +reg_ns=7 +reg_phase_ns=0) \
	    > $(BENCHES_OUT)/selftest/g6.log; then echo "the G6 bench passed the request pulse mutant"; exit 1; fi
	grep "^ERROR case commit: record beat" $(BENCHES_OUT)/selftest/g6/run.log | head -1
	@echo "the G6 bench fails on the request pulse mutant as it should"

# G9: pages of 17 and 5 lines at the full-width pitch, at both grades' pixel clocks.
bench-g9:
	$(call bench_run,g9/pix12.5,g9_odd_pages_tb,$(BENCH_RTL),+period_ns=12.5)
	$(call bench_run,g9/pix10,g9_odd_pages_tb,$(BENCH_RTL),+period_ns=10)

# The bench must fail on a copy of the case with one record beat changed, on lines sent closer than
# the full-width pitch, on a missing case and on a run cut short by the time-out.
G9_SELFTEST := $(BENCHES_OUT)/selftest/g9

bench-g9-selftest:
	rm -rf $(G9_SELFTEST)
	mkdir -p $(G9_SELFTEST)/cases $(G9_SELFTEST)/missing
	cp -r tests/cases/odd_pages $(G9_SELFTEST)/cases/
	awk 'NR == 100 {$$0 = substr($$0, 1, 8) (substr($$0, 9, 1) == "0" ? "1" : "0")} {print}' tests/cases/odd_pages/rec.hex \
	  > $(G9_SELFTEST)/cases/odd_pages/rec.hex
	! cmp -s tests/cases/odd_pages/rec.hex $(G9_SELFTEST)/cases/odd_pages/rec.hex
	if $(call bench_run,selftest/g9/record,g9_odd_pages_tb,$(BENCH_RTL),+cases=$(G9_SELFTEST)/cases) \
	    > $(G9_SELFTEST)/record.log; then echo "the G9 bench passed a changed record beat"; exit 1; fi
	grep "^ERROR case odd_pages: record beat 99 " $(G9_SELFTEST)/record/run.log
	if $(call bench_run,selftest/g9/pitch,g9_odd_pages_tb,$(BENCH_RTL),+pitch=2568) \
	    > $(G9_SELFTEST)/pitch.log; then echo "the G9 bench passed lines held inside a page"; exit 1; fi
	grep -m 1 "^ERROR line .* of page .* held" $(G9_SELFTEST)/pitch/run.log
	if $(call bench_run,selftest/g9/missing,g9_odd_pages_tb,$(BENCH_RTL),+cases=$(G9_SELFTEST)/missing) \
	    > $(G9_SELFTEST)/missing.log; then echo "the G9 bench passed without its case"; exit 1; fi
	grep -m 1 "no readable .*odd_pages/beats.hex" $(G9_SELFTEST)/missing/run.log
	if BENCH_SIM_TIMEOUT=0.001 $(call bench_run,selftest/g9/timeout,g9_odd_pages_tb,$(BENCH_RTL)) \
	    > $(G9_SELFTEST)/timeout.log; then echo "the G9 bench check passed a run cut short"; exit 1; fi
	grep "BENCH SIM FAIL: the run did not finish" $(G9_SELFTEST)/timeout.log
	@echo "the G9 bench fails on the changed record, the short pitch, the missing case and the time-out as it should"

# ROOT SEARCH CHAINS
# Cell row 3 of a 5,120 x 10 page links 500 roots, or all 510 that the labels allow, into one chain
# and searches it, and line 8 must still be taken at its slot. The G9 bench's self-test covers its
# check of lines held inside a page. In deep_chain, row 3 may read the table DEEP_CHAIN_READS times:
# once for each of the 512 label runs of the row above (the bar's two legs and 510 single cells),
# and at most four more for the one search of the bar's label, which reads at most five words.
DEEP_CHAIN_READS ?= 516
bench-search-chain:
	$(call bench_run,search_chain/pix12.5,g9_odd_pages_tb,$(BENCH_RTL),+case=search_chain +period_ns=12.5)
	$(call bench_run,search_chain/pix10,g9_odd_pages_tb,$(BENCH_RTL),+case=search_chain +period_ns=10)
	$(call bench_run,deep_chain/pix12.5,g9_odd_pages_tb,$(BENCH_RTL),+case=deep_chain +period_ns=12.5 \
	  +read_row=3 +read_limit=$(DEEP_CHAIN_READS))
	$(call bench_run,deep_chain/pix10,g9_odd_pages_tb,$(BENCH_RTL),+case=deep_chain +period_ns=10 \
	  +read_row=3 +read_limit=$(DEEP_CHAIN_READS))

# Every link makes a new anchor, so each label points at the root it was linked under, as before
# anchors, and the bar's search walks the whole chain.
bench-search-chain-selftest:
	mkdir -p $(BENCHES_OUT)/selftest
	$(call bench_mutant,search_anchor_unused)
	if $(call bench_run,selftest/search_chain,g9_odd_pages_tb,$(call mutant_rtl,search_anchor_unused),+case=deep_chain \
	    +period_ns=12.5 +read_row=3 +read_limit=$(DEEP_CHAIN_READS)) > $(BENCHES_OUT)/selftest/search_chain.log; then \
	  echo "the search chain bench passed a labeler that walks the chain"; exit 1; fi
	grep "cell row 3 read the table .* times, more than $(DEEP_CHAIN_READS)" $(BENCHES_OUT)/selftest/search_chain/run.log
	@echo "the search chain bench fails on a labeler that walks the chain as it should"

# CHAIN MET AGAIN
# The bar's label of search_chain is met again under 8, 32 or 130 teeth after row 3 links it under a
# chain of 500 roots, and line 8 must still be taken at its slot. The search chain self-test's mutant
# holds line 8 of search_teeth_8 for 978 cycles, as release 1.5 did.
bench-search-teeth:
	$(call bench_run,search_teeth_8/pix12.5,g9_odd_pages_tb,$(BENCH_RTL),+case=search_teeth_8 +period_ns=12.5)
	$(call bench_run,search_teeth_32/pix12.5,g9_odd_pages_tb,$(BENCH_RTL),+case=search_teeth_32 +period_ns=12.5)
	$(call bench_run,search_teeth_130/pix12.5,g9_odd_pages_tb,$(BENCH_RTL),+case=search_teeth_130 +period_ns=12.5)

# WORST ROOT SEARCHES
# Cell rows that link labels into chains and then need their roots again from many cells: a chain met
# under teeth with two-label pieces between them, nested arches, nested bars with chains of their own,
# a chain that later runs of its row extend, and random pages. Then combs whose bar is linked at the
# left end of the row under teeth one to five columns apart, ladders of up to 505 lines joined in one
# row beside such a comb, which leave the resolver a merge for every line and whose labels the next row
# reads back, and stretches of linked teeth between two-label pieces and single cells that take new
# labels. The worst pages of the wait and lateness probes follow: a zipper of 500 links beside tiles of
# a few large sets, and a ladder of 510 lines joined by a rung whose long pass makes the next row start
# late. Every case runs at both grades' pixel clocks, and no line inside a page may be held.
bench-search-worst:
	for page in evict arches lineages random comb ladder mixed zipper rung; do for period in 12.5 10; do \
	  $(call bench_run,search_worst_$$page/pix$$period,g9_odd_pages_tb,$(BENCH_RTL),+case=search_worst_$$page \
	    +period_ns=$$period) || exit 1; done; done

# Labels linked in a run point at the root they were linked under rather than at the anchor, and the
# right legs of the arches met again walk those links.
bench-search-worst-selftest:
	mkdir -p $(BENCHES_OUT)/selftest
	$(call bench_mutant,search_link_keep)
	if $(call bench_run,selftest/search_worst,g9_odd_pages_tb,$(call mutant_rtl,search_link_keep),\
	    +case=search_worst_arches +period_ns=12.5) > $(BENCHES_OUT)/selftest/search_worst.log; then \
	  echo "the worst search bench passed a labeler that links under the root"; exit 1; fi
	grep "line 38 of page 1 held" $(BENCHES_OUT)/selftest/search_worst/run.log
	@echo "the worst search bench fails on a labeler that links under the root as it should"

# LINE SLOTS
# Pages after a page of odd or even height, lines offered from their slots. The first line of a page may
# wait PAGE_START_LIMIT cycles past the cycle it is due after a page of odd height, EVEN_START_LIMIT after
# one of even height, and no later line may wait at all. Both limits are the specification's.
PAGE_START_LIMIT ?= 850
EVEN_START_LIMIT ?= 300
slots_run = $(call bench_run,line_slots/$(1)/pix$(2),line_slots_tb,$(BENCH_RTL),+case=$(1) +period_ns=$(2) \
  +hold_limit=$(PAGE_START_LIMIT) +even_limit=$(EVEN_START_LIMIT))

bench-line-slots:
	$(call slots_run,odd_last_row,12.5)
	$(call slots_run,odd_last_row,10)
	$(call slots_run,odd_random,12.5)
	$(call slots_run,odd_random,10)
	$(call slots_run,close_pass_odd,12.5)
	$(call slots_run,close_pass_odd,10)
	$(call slots_run,close_pass_even,12.5)
	$(call slots_run,close_pass_even,10)

# The bench must fail on a limit that no page start can meet, after a page of odd and of even height, on
# lines sent closer than the full-width pitch (line 16 then waits for the tag pass of the first block
# row), on a missing case, on an empty limit and on a run cut short by the time-out.
SLOTS_SELFTEST := $(BENCHES_OUT)/selftest/line_slots

bench-line-slots-selftest:
	rm -rf $(SLOTS_SELFTEST)
	mkdir -p $(SLOTS_SELFTEST)/missing
	if $(call bench_run,selftest/line_slots/limit,line_slots_tb,$(BENCH_RTL),+case=odd_last_row +hold_limit=1) \
	    > $(SLOTS_SELFTEST)/limit.log; then echo "the line slot bench passed a page start over its limit"; exit 1; fi
	grep "^ERROR page 1: first line held .* cycles, more than 1$$" $(SLOTS_SELFTEST)/limit/run.log
	if $(call bench_run,selftest/line_slots/even,line_slots_tb,$(BENCH_RTL),+case=close_pass_even \
	    +hold_limit=$(PAGE_START_LIMIT) +even_limit=1) \
	    > $(SLOTS_SELFTEST)/even.log; then echo "the line slot bench passed a page start over its even limit"; exit 1; fi
	grep "^ERROR page 1: first line held .* cycles, more than 1$$" $(SLOTS_SELFTEST)/even/run.log
	if $(call bench_run,selftest/line_slots/pitch,line_slots_tb,$(BENCH_RTL),+case=odd_pages +pitch=2568 \
	    +hold_limit=$(PAGE_START_LIMIT)) \
	    > $(SLOTS_SELFTEST)/pitch.log; then echo "the line slot bench passed lines held inside a page"; exit 1; fi
	grep "^ERROR line 16 of page 0 held .* cycles after it was due" $(SLOTS_SELFTEST)/pitch/run.log
	if $(call bench_run,selftest/line_slots/missing,line_slots_tb,$(BENCH_RTL),+cases=$(SLOTS_SELFTEST)/missing) \
	    > $(SLOTS_SELFTEST)/missing.log; then echo "the line slot bench passed without its case"; exit 1; fi
	grep -m 1 "no readable .*odd_last_row/beats.hex" $(SLOTS_SELFTEST)/missing/run.log
	if $(call bench_run,selftest/line_slots/no_limit,line_slots_tb,$(BENCH_RTL),+case=odd_last_row +hold_limit=) \
	    > $(SLOTS_SELFTEST)/no_limit.log; then echo "the line slot bench passed without a page start limit"; exit 1; fi
	grep "^ERROR no page start limit given" $(SLOTS_SELFTEST)/no_limit/run.log
	if BENCH_SIM_TIMEOUT=0.001 $(call bench_run,selftest/line_slots/timeout,line_slots_tb,$(BENCH_RTL)) \
	    > $(SLOTS_SELFTEST)/timeout.log; then echo "the line slot bench check passed a run cut short"; exit 1; fi
	grep "BENCH SIM FAIL: the run did not finish" $(SLOTS_SELFTEST)/timeout.log
	@echo "the line slot bench fails on the odd and even page start limits, the short pitch, the missing case, the empty limit and the time-out as it should"

# IDLE READ PORTS
# Design review row L2: after a reset and a page, every RAM port 1 that the design does not read
# holds its select high in the macro's input register, and its clock stays low after the first edge.
.PHONY: bench-idle-ports bench-idle-ports-selftest

bench-idle-ports:
	$(call bench_run,idle_ports,idle_ports_tb,$(BENCH_RTL))

# The idle port's flip-flop resets low, so the port is never clocked and keeps an unknown select.
bench-idle-ports-selftest:
	mkdir -p $(BENCHES_OUT)/selftest
	$(call bench_mutant,idle_port_unclocked)
	if $(call bench_run,selftest/idle_ports,idle_ports_tb,$(call mutant_rtl,idle_port_unclocked)) \
	    > $(BENCHES_OUT)/selftest/idle_ports.log; then echo "the idle port bench passed a port never clocked"; exit 1; fi
	grep "port-1 select register x, not deselected" $(BENCHES_OUT)/selftest/idle_ports/run.log
	@echo "the idle port bench fails on a port that is never clocked as it should"

# COMMIT DURING A HELD PAGE START
# A page cut after five lines by a page start that is taken and held, and a second bundle committed
# right after that take, whose commit busy clears during the hold. The cut page and the new page must
# run on the first bundle and the page after them on the second, for second bundles that differ in
# TAG, CLASS_SHARE, the pixel thresholds and the height, at both grades' pixel clocks.
.PHONY: bench-cut-commit bench-cut-commit-selftest

bench-cut-commit:
	$(call bench_run,cut_commit/pix12.5,cut_commit_tb,$(BENCH_RTL),+period_ns=12.5)
	$(call bench_run,cut_commit/pix10,cut_commit_tb,$(BENCH_RTL),+period_ns=10)

# The bench must fail on the RTL of release 1.4, where the new page runs on the second bundle, on a copy
# of the case with the cut page's tag row changed, on a commit made after the hold has ended, and
# without its case.
CUT_COMMIT_SELFTEST := $(BENCHES_OUT)/selftest/cut_commit
CUT_COMMIT_RELEASE := bb5068b
CUT_COMMIT_RELEASE_RTL = $(CUT_COMMIT_SELFTEST)/release/rtl/seg_pkg.sv \
  $$(ls $(CUT_COMMIT_SELFTEST)/release/rtl/*.sv | grep -v /seg_pkg.sv)

bench-cut-commit-selftest:
	rm -rf $(CUT_COMMIT_SELFTEST)
	mkdir -p $(CUT_COMMIT_SELFTEST)/release $(CUT_COMMIT_SELFTEST)/cases $(CUT_COMMIT_SELFTEST)/missing
	git archive $(CUT_COMMIT_RELEASE) rtl | tar -x -C $(CUT_COMMIT_SELFTEST)/release
	if $(call bench_run,selftest/cut_commit/release_run,cut_commit_tb,$(CUT_COMMIT_RELEASE_RTL),+period_ns=12.5) \
	    > $(CUT_COMMIT_SELFTEST)/release.log; then echo "the cut commit bench passed release 1.4"; exit 1; fi
	grep "^ERROR case cut_commit_tag: the page started during the hold ran on B, not on A" \
	  $(CUT_COMMIT_SELFTEST)/release_run/run.log
	grep "^cut_commit_tag: new page's first tag row 00000000, A gives 000000aa, B gives 00000000" \
	  $(CUT_COMMIT_SELFTEST)/release_run/run.log
	cp -r tests/cases/cut_commit tests/cases/cut_commit_tag tests/cases/cut_commit_share tests/cases/cut_commit_pixel \
	  tests/cases/cut_commit_height $(CUT_COMMIT_SELFTEST)/cases/
	awk 'NR == 1 {$$0 = substr($$0, 1, 8) (substr($$0, 9, 1) == "0" ? "1" : "0")} {print}' tests/cases/cut_commit/tag.hex \
	  > $(CUT_COMMIT_SELFTEST)/cases/cut_commit/tag.hex
	! cmp -s tests/cases/cut_commit/tag.hex $(CUT_COMMIT_SELFTEST)/cases/cut_commit/tag.hex
	if $(call bench_run,selftest/cut_commit/tag_row,cut_commit_tb,$(BENCH_RTL),+cases=$(CUT_COMMIT_SELFTEST)/cases) \
	    > $(CUT_COMMIT_SELFTEST)/tag_row.log; then echo "the cut commit bench passed a changed tag row"; exit 1; fi
	grep -m 1 "^ERROR case cut_commit: tag beat 0 " $(CUT_COMMIT_SELFTEST)/tag_row/run.log
	if $(call bench_run,selftest/cut_commit/late,cut_commit_tb,$(BENCH_RTL),+commit_delay=700) \
	    > $(CUT_COMMIT_SELFTEST)/late.log; then echo "the cut commit bench passed a commit after the hold"; exit 1; fi
	grep -m 1 "^ERROR case cut_commit_tag: commit busy read 0 after the hold had ended" $(CUT_COMMIT_SELFTEST)/late/run.log
	if $(call bench_run,selftest/cut_commit/missing,cut_commit_tb,$(BENCH_RTL),+cases=$(CUT_COMMIT_SELFTEST)/missing) \
	    > $(CUT_COMMIT_SELFTEST)/missing.log; then echo "the cut commit bench passed without its case"; exit 1; fi
	grep -m 1 "no readable .*cut_commit/beats.hex" $(CUT_COMMIT_SELFTEST)/missing/run.log
	@echo "the cut commit bench fails on release 1.4, the changed tag row, the late commit and the missing case as it should"
