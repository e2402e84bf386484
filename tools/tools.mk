# TOOL COMMANDS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
OPENROAD_EXE ?= openroad

THREADS ?= 8

# Synthesis reads its settings from the environment that make exports.
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# Layout steps take plain OpenROAD scripts. laypnr's own options reach them through
# LAYOUT_OPTIONS, which is set only when laypnr runs them.
LAYOUT_OPTIONS := $(if $(filter laypnr,$(notdir $(PNR_EXE))),tools/layout_options.tcl)
PNR = $(if $(LAYOUT_OPTIONS),LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) )$(PNR_EXE) -exit -no_splash -threads $(THREADS)

$(BUILD)/cts.stamp $(BUILD)/route.stamp: $(LAYOUT_OPTIONS)

# Pictures and DEF reading in the open tool.
VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS)

# Unit benches in four states, run by the register file check.
UNIT_SIM = tools/unit_sim.sh

# Checks on layout logs and the equivalence proof of a layout netlist.
LOG_CHECK = tools/log_check.sh
EQUIV = tools/eqcheck.sh

# EQUIVALENCE SELF-TEST
# The layout step must fail on four copies of the routed base netlist: a flop whose data input is
# moved, an extra flop that takes one load of the original, a flop that has lost its reset, and
# a clock gate (the tree's copy, where it made one) enabled by another gate. Where the tree made a
# copy the job ends without an answer rather than with a difference, so the checks below read the
# points that the log names, or names the changed copy as the suspect, as on release 1.5's base. Of the
# extra flop and the original that it copies, the proof may name either as the register without a
# partner; on release 1.3's base it names the copy.
EQUIV_SELFTEST := $(BUILD)/eq_selftest
.PHONY: check-equivalence-selftest

check-equivalence-selftest: $(BUILD)/final.def
	python3 scripts/equivalence_break.py $(BUILD)/final.v $(EQUIV_SELFTEST)
	for case in moved_data extra_flop lost_reset gate_enable; do \
	  if SYNTH_DIR=$(BUILD)/synth $(EQUIV) $(EQUIV_SELFTEST)/$$case.v $(EQUIV_SELFTEST)/$$case > $(EQUIV_SELFTEST)/$$case.log; then \
	    echo "the equivalence job passed the $$case copy"; exit 1; fi; \
	  grep -q "equivalence not proved at step layout" $(EQUIV_SELFTEST)/$$case.log || exit 1; \
	done
	grep -q "child_hash\[11\].*:data" $(EQUIV_SELFTEST)/moved_data/layout/run.log
	grep -q -E "registers without partner \(none found\): candidate (u_stats.child_hash\[11\]|extra_copy)" \
	  $(EQUIV_SELFTEST)/extra_flop/layout/run.log
	grep -q "u_front.u_hist.s2_valid.*:clear" $(EQUIV_SELFTEST)/lost_reset/layout/run.log
	grep -q -E "u_gate.u_cell:(data|input)|:clock differs|suspect: $$(cat $(EQUIV_SELFTEST)/gate_enable.gate) " \
	  $(EQUIV_SELFTEST)/gate_enable/layout/run.log
	@echo "the equivalence job fails on all four broken netlists as it should"

# HASH-HOLD MUTANT
# The mutant job's survivor, bit 11 of the merge hash inverted on its hold path, is synthesized
# alone from a copy of the statistics unit and compared with the unit's RTL from reset. The same
# bit inverted on its load path must be found different.
MUTANT_DIR := build/mutant
MUTANT_UNIT := TOP=seg_stats RESET_PORT=rst_n CLOCK_PORT=clk
MUTANT_SOURCES := rtl/seg_pkg.sv rtl/seg_clock_gate.sv rtl/seg_sram_512x32.sv rtl/seg_stats.sv \
  rtl/seg_stats_merge.sv rtl/seg_stats_update.sv
RESET_PROOF = $(MUTANT_UNIT) SOURCES="$(MUTANT_SOURCES)" RESET_CYCLES=4 BUDGET_S=900 tools/reset_proof.sh
.PHONY: check-hash-mutant check-hash-mutant-selftest

$(MUTANT_DIR)/%/synth/synth.v: $(BUILD)/synth.v scripts/hash_mutant.py tools/synth.tcl
	python3 scripts/hash_mutant.py $(MUTANT_DIR)/$* --path $*
	mkdir -p $(@D)
	echo 'create_clock -name clk -period 12.5 [get_ports clk]' > $(@D)/unit.sdc
	$(MUTANT_UNIT) SDC=$(@D)/unit.sdc SOURCES="$(MUTANT_SOURCES:rtl/%=$(MUTANT_DIR)/$*/rtl/%)" SYNTH_DIR=$(@D) \
	  TMPDIR=/tmp $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

check-hash-mutant: $(MUTANT_DIR)/hold/synth/synth.v tools/reset_proof.sh
	$(RESET_PROOF) $< $(MUTANT_DIR)/hold/synth/stages $(MUTANT_DIR)/hold/proof

check-hash-mutant-selftest: $(MUTANT_DIR)/load/synth/synth.v tools/reset_proof.sh
	if $(RESET_PROOF) $< $(MUTANT_DIR)/load/synth/stages $(MUTANT_DIR)/load/proof; then \
	  echo "the proof passed the load-path mutant"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(MUTANT_DIR)/load/proof/run.log
	@echo "the proof finds the load-path mutant different as it should"

# HASH-HOLD MUTANT WITH THE RAMS AS MEMORIES
# The macro's simulation model stands in for each statistics RAM on both sides, as RTL and as
# registers in the netlist, so the only points compared are the unit's own outputs.
SRAM_MODEL := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
MEMORY_PROOF = $(MUTANT_UNIT) SOURCES="$(MUTANT_SOURCES) $(SRAM_MODEL)" MACRO_LIBS= RESET_CYCLES=4 BUDGET_S=1500 \
  UNSET_REGISTERS=chosen_after_reset tools/reset_proof.sh
.PHONY: check-hash-mutant-memories check-hash-mutant-memories-selftest

$(MUTANT_DIR)/memories/%/synth.v: $(MUTANT_SOURCES) $(SRAM_MODEL) scripts/hash_mutant.py tools/synth.tcl \
  tools/memory_synth.tcl
	python3 scripts/hash_mutant.py $(MUTANT_DIR)/memories/$* --path $*
	echo 'create_clock -name clk -period 12.5 [get_ports clk]' > $(@D)/unit.sdc
	$(MUTANT_UNIT) SDC=$(@D)/unit.sdc SYNTH_LIBS=$(SLOW_LIB) MACRO_LEFS= SYNTH_DIR=$(@D) TMPDIR=/tmp \
	  SOURCES="$(MUTANT_SOURCES:rtl/%=$(MUTANT_DIR)/memories/$*/rtl/%) $(SRAM_MODEL)" \
	  $(SYNTH_EXE) tools/memory_synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

check-hash-mutant-memories: $(MUTANT_DIR)/memories/hold/synth.v tools/reset_proof.sh
	$(MEMORY_PROOF) $< $(MUTANT_DIR)/memories/hold/stages $(MUTANT_DIR)/memories/hold/proof

check-hash-mutant-memories-selftest: $(MUTANT_DIR)/memories/load/synth.v tools/reset_proof.sh
	if $(MEMORY_PROOF) $< $(MUTANT_DIR)/memories/load/stages $(MUTANT_DIR)/memories/load/proof; then \
	  echo "the proof passed the load-path mutant"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(MUTANT_DIR)/memories/load/proof/run.log
	@echo "the proof finds the load-path mutant different as it should"

# HASH-HOLD MUTANT AT IDLE RAM PINS
# Both the design and the mutant are copied with each RAM's write data masked by its write
# enable, so the RAMs stay boxes and every pin but idle write data is compared in every tick.
IDLE_DIR := $(MUTANT_DIR)/idle
IDLE_PROOF = $(MUTANT_UNIT) SOURCES="$(MUTANT_SOURCES:rtl/%=$(IDLE_DIR)/design/rtl/%)" RESET_CYCLES=4 BUDGET_S=1500 \
  tools/reset_proof.sh
.PHONY: check-hash-mutant-idle check-hash-mutant-idle-selftest

$(IDLE_DIR)/%/synth.v: $(BUILD)/synth.v scripts/hash_mutant.py tools/synth.tcl
	python3 scripts/hash_mutant.py $(IDLE_DIR)/$* --path $* --mask-idle-writes
	echo 'create_clock -name clk -period 12.5 [get_ports clk]' > $(@D)/unit.sdc
	$(MUTANT_UNIT) SDC=$(@D)/unit.sdc SOURCES="$(MUTANT_SOURCES:rtl/%=$(IDLE_DIR)/$*/rtl/%)" SYNTH_DIR=$(@D) \
	  TMPDIR=/tmp $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

$(IDLE_DIR)/design/rtl/seg_sram_512x32.sv: $(MUTANT_SOURCES) scripts/hash_mutant.py
	python3 scripts/hash_mutant.py $(IDLE_DIR)/design --path design --mask-idle-writes

check-hash-mutant-idle: $(IDLE_DIR)/hold/synth.v $(IDLE_DIR)/design/rtl/seg_sram_512x32.sv tools/reset_proof.sh
	$(IDLE_PROOF) $< $(IDLE_DIR)/hold/stages $(IDLE_DIR)/hold/proof

check-hash-mutant-idle-selftest: $(IDLE_DIR)/load/synth.v $(IDLE_DIR)/design/rtl/seg_sram_512x32.sv tools/reset_proof.sh
	if $(IDLE_PROOF) $< $(IDLE_DIR)/load/stages $(IDLE_DIR)/load/proof; then \
	  echo "the proof passed the load-path mutant"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(IDLE_DIR)/load/proof/run.log
	@echo "the proof finds the load-path mutant different as it should"

# HASH-HOLD MUTANT, BOTH SIDES FROM RTL
# The masked copies of the design and of the hold-path mutant, each written as the checker's
# reference, compared from reset at every pin. Run r32 ended without an answer, and the
# open-tool proof (check-hash-mutant-equal) decides the same claim.
RTL_PAIR_PROOF = $(MUTANT_UNIT) FILES="$(notdir $(MUTANT_SOURCES))" RESET_CYCLES=4 BUDGET_S=1500 tools/rtl_pair_proof.sh
.PHONY: check-hash-mutant-rtl

check-hash-mutant-rtl: $(MUTANT_DIR)/equal/design/rtl/seg_stats.sv $(MUTANT_DIR)/equal/hold/rtl/seg_stats.sv \
  tools/rtl_pair_proof.sh
	$(RTL_PAIR_PROOF) $(MUTANT_DIR)/equal/design/rtl $(MUTANT_DIR)/equal/hold/rtl $(MUTANT_DIR)/equal/hold/rtl_pair

# RELEASE EQUIVALENCE
# The RTL against release 1.2's, both written as references, from reset and both ways. The four
# macros whose read port 1 is unused have clk1, csb1 and addr1 tied alike on both sides, so
# every other macro pin and every output is compared.
RELEASE := 1f545f3
RELEASE_DIR ?= build/release
IDLE_READ_PORTS := u_cells.u_pair_ram.u_macro u_labeler.u_row_ram0.u_macro u_labeler.u_row_ram1.u_macro \
  u_tagger.u_block_ram.u_macro
RELEASE_PROOF = TOP=$(TOP) FILES="$(notdir $(SOURCES))" CLOCKS="clk_pix clk_reg" RESETS="rst_pix_n rst_reg_n" \
  RESET_CYCLES=4 BUDGET_S=1500 THREADS=$(THREADS) tools/release_rtl_proof.sh
.PHONY: rtl-release-equivalence rtl-release-equivalence-selftest

$(RELEASE_DIR)/golden/rtl: FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(RELEASE) rtl | tar -x -C $(@D)

# The macro views are named after this file is read, so they are made from the recipe.
rtl-release-equivalence: $(RELEASE_DIR)/golden/rtl tools/release_rtl_proof.sh
	$(MAKE) -s $(MACRO_LIBS)
	IDLE_PORTS="$(IDLE_READ_PORTS)" $(RELEASE_PROOF) $< rtl $(RELEASE_DIR)/proof

# The proof must find three copies different: the RTL with csb1 of u_stats.u_stat_ram0 inverted,
# the RTL with clk0 of u_tagger.u_block_ram held low, and the RTL itself with no pin left out,
# where exactly the four clk1 pins differ.
rtl-release-equivalence-selftest: $(RELEASE_DIR)/golden/rtl tools/release_rtl_proof.sh
	$(MAKE) -s $(MACRO_LIBS)
	rm -rf $(RELEASE_DIR)/broken
	mkdir -p $(RELEASE_DIR)/broken/select $(RELEASE_DIR)/broken/clock
	cp -r rtl $(RELEASE_DIR)/broken/select/
	sed -i '/) u_stat_ram0 (/,/);/ s/\.p1_enable (read_enable)/.p1_enable (~read_enable)/' \
	  $(RELEASE_DIR)/broken/select/rtl/seg_stats.sv
	test "$$(diff rtl/seg_stats.sv $(RELEASE_DIR)/broken/select/rtl/seg_stats.sv | grep -c '^>')" = 1
	cp -r rtl $(RELEASE_DIR)/broken/clock/
	sed -i '/) u_block_ram (/,/);/ s/\.clk       (gated_clk)/.clk       (1'"'"'b0)/' \
	  $(RELEASE_DIR)/broken/clock/rtl/seg_tagger.sv
	test "$$(diff rtl/seg_tagger.sv $(RELEASE_DIR)/broken/clock/rtl/seg_tagger.sv | grep -c '^>')" = 1
	if IDLE_PORTS="$(IDLE_READ_PORTS)" $(RELEASE_PROOF) $< $(RELEASE_DIR)/broken/select/rtl \
	    $(RELEASE_DIR)/broken/select/proof; then \
	  echo "the proof passed the RTL with csb1 of u_stats.u_stat_ram0 inverted"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(RELEASE_DIR)/broken/select/proof/forward/run.log
	grep -q "points that differ.*u_stats.u_stat_ram0.u_macro.csb1" $(RELEASE_DIR)/broken/select/proof/forward/run.log
	if IDLE_PORTS="$(IDLE_READ_PORTS)" $(RELEASE_PROOF) $< $(RELEASE_DIR)/broken/clock/rtl \
	    $(RELEASE_DIR)/broken/clock/proof; then \
	  echo "the proof passed the RTL with clk0 of u_tagger.u_block_ram held low"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(RELEASE_DIR)/broken/clock/proof/forward/run.log
	grep -q "points that differ.*u_tagger.u_block_ram.u_macro.clk0" $(RELEASE_DIR)/broken/clock/proof/forward/run.log
	if IDLE_PORTS= $(RELEASE_PROOF) $< rtl $(RELEASE_DIR)/broken/uncut; then \
	  echo "the proof passed the RTL with the idle pins compared"; exit 1; fi
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(RELEASE_DIR)/broken/uncut/forward/run.log
	test "$$(grep -o 'points that differ[^:]*: .*' $(RELEASE_DIR)/broken/uncut/forward/run.log | sed 's/^[^:]*: //')" = \
	  "u_cells.u_pair_ram.u_macro.clk1, u_labeler.u_row_ram0.u_macro.clk1, u_labeler.u_row_ram1.u_macro.clk1, u_tagger.u_block_ram.u_macro.clk1"
	@echo "the release proof finds all three copies different as it should"
