# SCAN SHIFT AND FOUR-STATE RESET CHECKS
# Included by the Makefile after BUILD is set.
.PHONY: check-scan-shift check-scan-shift-selftest check-xprop check-xprop-selftest

CHECKS := build/dft$(if $(filter-out $(DESIGN),$(GRADE)),/$(GRADE))
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
XPROP_NETLISTS ?= $(BUILD)/synth.v

$(BUILD)/3_place.v: $(BUILD)/3_place.odb
$(BUILD)/final.v: $(BUILD)/final.def

check-scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --report $(SCAN_REPORT) --work $(CHECKS)/scan

# The check must fail on a placed netlist whose chain 3 skips a flop, on a report that lists
# chain 7 one flop longer than it is, on a placed netlist in which one flop takes its reset from
# scan_mode, and on a run that holds the resets low over the first edges after a reset.
check-scan-shift-selftest: $(BUILD)/3_place.v
	python3 scripts/scan_break.py $< $(SCAN_REPORT) $(CHECKS)/scan/selftest
	if python3 scripts/scan_shift.py $(CHECKS)/scan/selftest/skip.v --report $(SCAN_REPORT) \
	    --work $(CHECKS)/scan/selftest > $(CHECKS)/scan/selftest/skip.log; then \
	  echo "scan shift passed a chain that skips a flop"; exit 1; fi
	grep -E '^chain 3 .* FAIL$$' $(CHECKS)/scan/selftest/skip.log
	grep -q 'SCAN SHIFT FAIL: 1 of 8 chains' $(CHECKS)/scan/selftest/skip.log
	if python3 scripts/scan_shift.py $< --report $(CHECKS)/scan/selftest/long.rpt \
	    --work $(CHECKS)/scan > $(CHECKS)/scan/selftest/long.log; then \
	  echo "scan shift passed a report with a wrong length"; exit 1; fi
	grep -E '^chain 7 .* FAIL$$' $(CHECKS)/scan/selftest/long.log
	grep -q 'SCAN SHIFT FAIL: 1 of 8 chains' $(CHECKS)/scan/selftest/long.log
	sed '0,/\.RESET_B(net[0-9]*)/s//.RESET_B(scan_mode)/' $< > $(CHECKS)/scan/selftest/no_reset.v
	! cmp -s $< $(CHECKS)/scan/selftest/no_reset.v
	if python3 scripts/scan_shift.py $(CHECKS)/scan/selftest/no_reset.v --report $(SCAN_REPORT) \
	    --work $(CHECKS)/scan/selftest > $(CHECKS)/scan/selftest/no_reset.log; then \
	  echo "scan shift passed a flop that the resets do not reach"; exit 1; fi
	grep -E '^chain [0-7] .* mismatches 0 reset [0-9]+ of [0-9]+ FAIL$$' $(CHECKS)/scan/selftest/no_reset.log
	grep -q 'SCAN SHIFT FAIL: 1 of 8 chains' $(CHECKS)/scan/selftest/no_reset.log
	if python3 scripts/scan_shift.py $< --report $(SCAN_REPORT) --work $(CHECKS)/scan \
	    --fault reset_in_shift > $(CHECKS)/scan/selftest/reset_in_shift.log; then \
	  echo "scan shift passed a shift with the resets low"; exit 1; fi
	grep 'clock edge while a reset is low' $(CHECKS)/scan/selftest/reset_in_shift.log
	@echo "scan shift fails on the broken chain, the wrong length, the unreset flop and the reset in shift as it should"

check-xprop: $(XPROP_NETLISTS)
	tools/xcheck.sh . $(CHECKS)/xcheck/rtl
	for netlist in $(XPROP_NETLISTS); do \
	  tools/xcheck.sh $$netlist $(CHECKS)/xcheck/$$(basename $$netlist .v) || exit 1; done

# The check must fail on copies of the RTL in which the front's hold flag or the reg_irq
# flop has lost its reset.
check-xprop-selftest:
	python3 scripts/xcheck_break.py $(CHECKS)/xcheck/no_hold_reset --file rtl/seg_front.sv --register hold
	if tools/xcheck.sh $(CHECKS)/xcheck/no_hold_reset $(CHECKS)/xcheck/no_hold_reset/run \
	    > $(CHECKS)/xcheck/no_hold_reset.log; then \
	  echo "the reset check passed the front without a reset on hold"; exit 1; fi
	grep 's_pix_tready is x after reset' $(CHECKS)/xcheck/no_hold_reset.log
	python3 scripts/xcheck_break.py $(CHECKS)/xcheck/no_irq_reset --file rtl/seg_regs.sv --register reg_irq
	if tools/xcheck.sh $(CHECKS)/xcheck/no_irq_reset $(CHECKS)/xcheck/no_irq_reset/run \
	    > $(CHECKS)/xcheck/no_irq_reset.log; then \
	  echo "the reset check passed the register file without a reset on reg_irq"; exit 1; fi
	grep -m 1 'in reset reg_ack 0 reg_irq x' $(CHECKS)/xcheck/no_irq_reset.log
	@echo "the reset check fails on both lost resets as it should"

# REGISTER FILE UNIT BENCH
# The top bench cannot reach bits 24 to 31 of the counters in its time (run r27), so the
# register file is also run alone, in both simulators.
.PHONY: check-regs-unit check-regs-unit-selftest

REGS_UNIT := $(CHECKS)/regs_unit
REGS_UNIT_RTL := rtl/seg_pkg.sv rtl/seg_clock_gate.sv rtl/seg_regs.sv
REGS_UNIT_BENCH := tb/seg_regs_tb.sv

check-regs-unit:
	$(UNIT_SIM) $(REGS_UNIT)/rtl seg_regs_tb $(REGS_UNIT_RTL) $(REGS_UNIT_BENCH)
	scripts/unit_verilate.sh $(REGS_UNIT)/verilator seg_regs_tb $(REGS_UNIT_RTL) $(REGS_UNIT_BENCH)

# Copy of the unit's RTL with one patch of tests/cases/regs_unit, on which the bench must fail
# with the given line.
define regs_unit_mutant
	rm -rf $(REGS_UNIT)/$(1)
	mkdir -p $(REGS_UNIT)/$(1)/rtl
	cp $(REGS_UNIT_RTL) $(REGS_UNIT)/$(1)/rtl/
	patch -s -p1 -d $(REGS_UNIT)/$(1) < tests/cases/regs_unit/$(1).patch
	! cmp -s rtl/seg_regs.sv $(REGS_UNIT)/$(1)/rtl/seg_regs.sv
	if $(UNIT_SIM) $(REGS_UNIT)/$(1)/run seg_regs_tb $(REGS_UNIT_RTL:rtl/%=$(REGS_UNIT)/$(1)/rtl/%) $(REGS_UNIT_BENCH) \
	    > $(REGS_UNIT)/$(1).log; then echo "the unit bench passed the mutant $(1)"; exit 1; fi
	grep '$(2)' $(REGS_UNIT)/$(1).log
endef

# The bench must fail on each mutant of the read multiplexer, the first also in Verilator,
# on a missing source and on a run that does not end.
check-regs-unit-selftest:
	$(call regs_unit_mutant,records_compare_netlist,^ERROR snapshot 0 PAGES: 0x0c reads 05ffffff)
	if scripts/unit_verilate.sh $(REGS_UNIT)/records_compare_netlist/verilator seg_regs_tb \
	    $(REGS_UNIT_RTL:rtl/%=$(REGS_UNIT)/records_compare_netlist/rtl/%) $(REGS_UNIT_BENCH) \
	    > $(REGS_UNIT)/records_compare_netlist_verilator.log; then \
	  echo "the unit bench passed the mutant records_compare_netlist in Verilator"; exit 1; fi
	grep '^ERROR snapshot 0 RECORDS: 0x0d reads 00fffffe' $(REGS_UNIT)/records_compare_netlist_verilator.log
	$(call regs_unit_mutant,records_compare_case,^ERROR snapshot 0 RECORDS: 0x0d reads 00000000)
	$(call regs_unit_mutant,pages_overflow_high,^ERROR snapshot 9 PAGES: 0x0c reads c5a5a5a5)
	$(call regs_unit_mutant,records_low_bits,^ERROR snapshot 0 RECORDS: 0x0d reads 00fffffe)
	mkdir -p $(REGS_UNIT)/missing
	if $(UNIT_SIM) $(REGS_UNIT)/missing/run seg_regs_tb $(REGS_UNIT_RTL) $(REGS_UNIT)/missing/seg_regs_tb.sv \
	    > $(REGS_UNIT)/missing.log; then echo "the unit check passed without its bench"; exit 1; fi
	grep 'UNIT SIM FAIL: missing .*seg_regs_tb.sv' $(REGS_UNIT)/missing.log
	mkdir -p $(REGS_UNIT)/no_finish
	sed '/\$$finish;/d' $(REGS_UNIT_BENCH) > $(REGS_UNIT)/no_finish/seg_regs_tb.sv
	! cmp -s $(REGS_UNIT_BENCH) $(REGS_UNIT)/no_finish/seg_regs_tb.sv
	if UNIT_SIM_TIMEOUT=5 $(UNIT_SIM) $(REGS_UNIT)/no_finish/run seg_regs_tb $(REGS_UNIT_RTL) \
	    $(REGS_UNIT)/no_finish/seg_regs_tb.sv > $(REGS_UNIT)/no_finish.log; then \
	  echo "the unit check passed a run that does not end"; exit 1; fi
	grep 'UNIT SIM FAIL: the run did not finish' $(REGS_UNIT)/no_finish.log
	@echo "the unit bench fails on the four mutants, the missing bench and the endless run as it should"

# RESET CROSSINGS
# Every register that loads through logic from flip-flops cleared asynchronously by the other
# domain's reset, with the rule in scripts/reset_crossings.py. Only the one-bit decisions of
# scripts/reset_crossings.allow pass.
.PHONY: check-reset-crossings check-reset-crossings-selftest

RESET_CROSSINGS := $(CHECKS)/reset_crossings
RESET_CROSSINGS_CHECK = python3 scripts/reset_crossings.py
RESET_CROSSINGS_RELEASE := bb5068b
RESET_CROSSINGS_BAD := tests/benches/mutants/reset_crossing_bad

check-reset-crossings:
	$(RESET_CROSSINGS_CHECK) --allow scripts/reset_crossings.allow --work $(RESET_CROSSINGS)/rtl $(SOURCES)

# The check must fail on the RTL of release 1.4, where the commit start and the status take load
# unreset or differently reset registers straight from link flops; on a small design with a held
# bundle, a pending flag, a direct copy and a bad allow file, whose first synchronizer stage and
# listed decision pass; and without yosys. Release 1.4 is judged with the two decisions that it had.
check-reset-crossings-selftest:
	rm -rf $(RESET_CROSSINGS)/release
	mkdir -p $(RESET_CROSSINGS)/release
	git archive $(RESET_CROSSINGS_RELEASE) rtl | tar -x -C $(RESET_CROSSINGS)/release
	if $(RESET_CROSSINGS_CHECK) --allow $(RESET_CROSSINGS_BAD:_bad=_release).allow --work $(RESET_CROSSINGS)/release/run \
	    $(RESET_CROSSINGS)/release/rtl/seg_pkg.sv $$(ls $(RESET_CROSSINGS)/release/rtl/*.sv | grep -v /seg_pkg.sv) \
	    > $(RESET_CROSSINGS)/release.log; then echo "the reset crossing check passed release 1.4"; exit 1; fi
	for register in held_cfg.width commit_pending commit_sending held_valid reg_commit_busy reg_status.pages \
	    reg_status_valid; do grep -q "^FAIL clk_reg u_sync.$$register " $(RESET_CROSSINGS)/release.log || exit 1; done
	grep "^  clk_reg u_sync.held_cfg: 125 bits in 14 registers" $(RESET_CROSSINGS)/release.log
	grep "^  clk_reg u_regs.errors from .*u_sync.reg_status_valid" $(RESET_CROSSINGS)/release.log
	grep "^RESET CROSSINGS FAIL: [0-9]* flagged registers" $(RESET_CROSSINGS)/release.log
	if $(RESET_CROSSINGS_CHECK) --top reset_crossing_bad --domain clk_a=rst_a_n --domain clk_b=rst_b_n \
	    --allow $(RESET_CROSSINGS_BAD).allow --work $(RESET_CROSSINGS)/bad $(RESET_CROSSINGS_BAD).sv \
	    > $(RESET_CROSSINGS)/bad.log; then echo "the reset crossing check passed the small bad design"; exit 1; fi
	grep -q "^FAIL clk_a bundle 8 of 8 bits (flop, no reset) loads from rst_b_n clears: ack_stage, link_up, req$$" \
	  $(RESET_CROSSINGS)/bad.log
	grep -q "^FAIL clk_a pending 1 of 1 bit " $(RESET_CROSSINGS)/bad.log
	grep -q "^FAIL clk_a pending_pair 1 of 2 bits " $(RESET_CROSSINGS)/bad.log
	grep -q "^FAIL clk_b copy_bad 8 of 8 bits (flop, no reset) loads from rst_a_n clears: ack, req_link_stage$$" \
	  $(RESET_CROSSINGS)/bad.log
	grep -q "^FAIL allow entry pending_pair is 2 bits wide" $(RESET_CROSSINGS)/bad.log
	grep -q "^FAIL allow entry missing_flop names no flip-flop" $(RESET_CROSSINGS)/bad.log
	grep -q "^  clk_b req_stage (1 of 2 bits, from a rst_a_n clear)" $(RESET_CROSSINGS)/bad.log
	grep -q "^  clk_b taken: " $(RESET_CROSSINGS)/bad.log
	! grep "^FAIL clk_b \(taken\|copy\|req_stage\|req_link_stage\|ack\) " $(RESET_CROSSINGS)/bad.log
	grep "^RESET CROSSINGS FAIL: 4 flagged registers (18 bits), 2 allow file problems" $(RESET_CROSSINGS)/bad.log
	if env PATH=/nonexistent $$(python3 -c 'import sys; print(sys.executable)') scripts/reset_crossings.py \
	    --allow scripts/reset_crossings.allow --work $(RESET_CROSSINGS)/no_tool $(SOURCES) \
	    > $(RESET_CROSSINGS)/no_tool.log; then echo "the reset crossing check passed without yosys"; exit 1; fi
	grep "could not run: yosys is not on PATH" $(RESET_CROSSINGS)/no_tool.log
	@echo "the reset crossing check fails on release 1.4, the small bad design and a missing tool as it should"

# ECO SUPPLY SHAPES
# Sign-off compares only met5 and via4 with the base, so every special wire, via and pin shape of the
# supply nets is compared here, on every layer. The ECO's folder is set after this file is included,
# so its prerequisites wait for the second expansion.
.PHONY: check-eco-supply check-eco-supply-selftest
.SECONDEXPANSION:
SUPPLY_CHECK = $(VIEWER) scripts/check_supply.tcl

check-eco-supply: $(BUILD)/final.def $$(ECO)/final.def
	@mkdir -p $(CHECKS)/supply
	SUPPLY_BASE=$(BUILD)/final.def SUPPLY_REVISION=$(ECO)/final.def $(SUPPLY_CHECK) > $(CHECKS)/supply/eco.log 2>&1 || \
	  (grep "FAIL\|Error" $(CHECKS)/supply/eco.log; exit 1)
	tail -1 $(CHECKS)/supply/eco.log

# The check must fail on copies of the ECO DEF with one VSS rail moved 0.1 um, with one VDD via
# left out, and with no special wiring, and on a DEF that is not there.
check-eco-supply-selftest: $(BUILD)/final.def $$(ECO)/final.def
	python3 scripts/supply_break.py $(ECO)/final.def $(CHECKS)/supply/selftest
	if SUPPLY_BASE=$(BUILD)/final.def SUPPLY_REVISION=$(CHECKS)/supply/selftest/moved_rail.def $(SUPPLY_CHECK) \
	    > $(CHECKS)/supply/selftest/moved_rail.log 2>&1; then echo "the supply check passed a moved rail"; exit 1; fi
	grep -q "^FAIL missing in the revision: VSS met1 FOLLOWPIN" $(CHECKS)/supply/selftest/moved_rail.log
	grep -q "^FAIL added in the revision: VSS met1 FOLLOWPIN" $(CHECKS)/supply/selftest/moved_rail.log
	grep -q "^SUPPLY FAIL: 1 of [0-9]* base shapes missing or moved, 1 added" $(CHECKS)/supply/selftest/moved_rail.log
	if SUPPLY_BASE=$(BUILD)/final.def SUPPLY_REVISION=$(CHECKS)/supply/selftest/missing_via.def $(SUPPLY_CHECK) \
	    > $(CHECKS)/supply/selftest/missing_via.log 2>&1; then echo "the supply check passed a missing via"; exit 1; fi
	grep -q "^FAIL missing in the revision: VDD via via2_3_" $(CHECKS)/supply/selftest/missing_via.log
	grep -q "^SUPPLY FAIL: 1 of [0-9]* base shapes missing or moved, 0 added" $(CHECKS)/supply/selftest/missing_via.log
	if SUPPLY_BASE=$(CHECKS)/supply/selftest/no_routing.def SUPPLY_REVISION=$(CHECKS)/supply/selftest/no_routing.def \
	    $(SUPPLY_CHECK) > $(CHECKS)/supply/selftest/no_routing.log 2>&1; then \
	  echo "the supply check passed a DEF without supply wiring"; exit 1; fi
	grep -q "^FAIL VDD has no special wiring" $(CHECKS)/supply/selftest/no_routing.log
	if SUPPLY_BASE=$(BUILD)/final.def SUPPLY_REVISION=$(CHECKS)/supply/selftest/none.def $(SUPPLY_CHECK) \
	    > $(CHECKS)/supply/selftest/none.log 2>&1; then echo "the supply check passed a missing DEF"; exit 1; fi
	grep -q "^FAIL cannot read" $(CHECKS)/supply/selftest/none.log
	@echo "the supply check fails on the moved rail, the missing via, the bare grid and the missing DEF as it should"

# SCAN CHAIN PATHS
# The worst shift-mode paths along the chains of both revisions at both corners, on the views'
# parasitics: scan input to first flop, flop to flop and last flop to scan output. The target fails
# on a chain without paths, a chain that differs from the stitching report, a scan flop on no chain
# or a negative slack. It runs in the open tool, where the port delays take the reference pins that
# sign-off takes. In the router's session they took others, and the scan outputs' slacks were up to
# 0.32 ns off sign-off's.
.PHONY: chain-paths chain-paths-selftest
CHAIN_PATHS = $(VIEWER) flow/$(DESIGN)/chain_paths.tcl > $(1)/logs/chain_paths.$(2).log 2>&1

chain-paths: $$(foreach layout,$$(LAYOUTS),$$(layout)/views/$(DESIGN)_slow.spef $$(layout)/views/$(DESIGN)_fast.spef) \
    $(SDC_SHIFT) $(SCAN_REPORT)
	for build in $(LAYOUTS); do for corner in slow fast; do \
	  BUILD=$$build CHAIN_CORNER=$$corner SDC=$(SDC_SHIFT) CHAIN_REPORT=$(SCAN_REPORT) \
	    $(call CHAIN_PATHS,$$build,$$corner) || { grep -h "FAIL\|Error" $$build/logs/chain_paths.$$corner.log; exit 1; }; \
	  tail -1 $$build/reports/chain_paths.$$corner.rpt; \
	done; done

# The report must fail on shift constraints that make every scan data pin a false path, on a stitching
# report that lists chain 7 one flop longer than it is, and on a corner without parasitics.
CHAIN_SELFTEST := $(CHECKS)/chains
chain-paths-selftest: $(BUILD)/views/$(DESIGN)_slow.spef $(SDC_SHIFT) $(SCAN_REPORT)
	@mkdir -p $(CHAIN_SELFTEST)
	cp $(SDC_SHIFT) $(CHAIN_SELFTEST)/no_scan_data.sdc
	echo 'set_false_path -to [get_pins */SCD]' >> $(CHAIN_SELFTEST)/no_scan_data.sdc
	if BUILD=$(BUILD) CHAIN_CORNER=slow CHAIN_TAG=selftest_no_scan_data SDC=$(CHAIN_SELFTEST)/no_scan_data.sdc \
	    CHAIN_REPORT=$(SCAN_REPORT) $(call CHAIN_PATHS,$(BUILD),selftest_no_scan_data); then \
	  echo "the chain report passed constraints without scan data paths"; exit 1; fi
	grep -q "^FAIL chain 3 has no max path from scan_in\[3\]" $(BUILD)/logs/chain_paths.selftest_no_scan_data.log
	grep -q "^FAIL no max chain path of the part between" $(BUILD)/logs/chain_paths.selftest_no_scan_data.log
	awk '$$1 == "chain" && $$2 == 7 {$$6 = $$6 + 1} {print}' $(SCAN_REPORT) > $(CHAIN_SELFTEST)/long.rpt
	! cmp -s $(SCAN_REPORT) $(CHAIN_SELFTEST)/long.rpt
	if BUILD=$(BUILD) CHAIN_CORNER=slow CHAIN_TAG=selftest_long SDC=$(SDC_SHIFT) CHAIN_REPORT=$(CHAIN_SELFTEST)/long.rpt \
	    $(call CHAIN_PATHS,$(BUILD),selftest_long); then \
	  echo "the chain report passed a stitching report with a wrong length"; exit 1; fi
	grep -q "^FAIL chain 7 is traced as $$(awk '$$1 == "chain" && $$2 == 7 {print $$6}' $(SCAN_REPORT)) " \
	  $(BUILD)/logs/chain_paths.selftest_long.log
	grep -q "^CHAIN PATHS FAIL: 1 fault$$" $(BUILD)/logs/chain_paths.selftest_long.log
	if BUILD=$(BUILD) CHAIN_CORNER=absent CHAIN_TAG=selftest_absent SDC=$(SDC_SHIFT) CHAIN_REPORT=$(SCAN_REPORT) \
	    $(call CHAIN_PATHS,$(BUILD),selftest_absent); then \
	  echo "the chain report passed a corner without parasitics"; exit 1; fi
	grep -q "no parasitics at" $(BUILD)/logs/chain_paths.selftest_absent.log
	@echo "the chain report fails on the missing scan data paths, the wrong length and the missing parasitics as it should"

# HASH-HOLD MUTANT AT THE PINS, OPEN-TOOL PROOF
# The design and the mutant are copied with idle write data masked, joined into a miter with
# the RAM read data shared, and proved from reset. The load-path mutant must be found different
# at a pin. The prover has 900 s, and the whole job is stopped after 1,200 s.
EQUAL_DIR := build/mutant/equal
EQUAL_SCRIPTS := scripts/hash_mutant.py scripts/hash_mutant_equal.py scripts/hash_mutant_cells.sv
EQUAL_PROOF = timeout 1200 python3 scripts/hash_mutant_equal.py --budget 900 --design $(EQUAL_DIR)/design/rtl
.PHONY: check-hash-mutant-equal check-hash-mutant-equal-selftest

$(EQUAL_DIR)/%/rtl/seg_stats.sv: $(MUTANT_SOURCES) scripts/hash_mutant.py
	python3 scripts/hash_mutant.py $(EQUAL_DIR)/$* --path $* --mask-idle-writes

check-hash-mutant-equal: $(EQUAL_DIR)/design/rtl/seg_stats.sv $(EQUAL_DIR)/hold/rtl/seg_stats.sv $(EQUAL_SCRIPTS)
	$(EQUAL_PROOF) --mutant $(EQUAL_DIR)/hold/rtl $(EQUAL_DIR)/hold/proof

check-hash-mutant-equal-selftest: $(EQUAL_DIR)/design/rtl/seg_stats.sv $(EQUAL_DIR)/load/rtl/seg_stats.sv $(EQUAL_SCRIPTS)
	if $(EQUAL_PROOF) --mutant $(EQUAL_DIR)/load/rtl $(EQUAL_DIR)/load/proof > $(EQUAL_DIR)/load.log; then \
	  echo "the proof passed the load-path mutant"; exit 1; fi
	grep "^plain miter: different .* pin " $(EQUAL_DIR)/load.log
	grep -q "^HASH MUTANT EQUAL: different$$" $(EQUAL_DIR)/load.log
	@echo "the proof finds the load-path mutant different at a pin as it should"
