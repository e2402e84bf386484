DESIGN := seg
# GRADE names the build: seg, the 80 MHz base revision of release 1.1, or seg100, the 100 MHz grade.
GRADE ?= $(DESIGN)
BUILD := build/$(GRADE)
KIT := $(BUILD)/kit

include tools/tools.mk
include tests.mk
include scripts/checks.mk
include tests/benches/benches.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE clock-gates insertion-delays clock-leaves unit-paths grade-views synth floorplan place cts route final views eco equivalence eco-equivalence check-eco-scan-shift check-eco-xprop check-eco-nets-selftest macro-paths signoff-config check-signoff-config pictures early ci-flow check-floorplan check-floorplan-selftest ci-checks-selftest \
  signoff clean

# KIT VIEWS
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export MACRO_LIBS := $(MACROS:%=$(KIT)/%.lib)
export MACRO_LEFS := $(MACROS:%=$(KIT)/%.lef)
export SYNTH_LIBS := $(SLOW_LIB) $(MACRO_LIBS)
export PLATFORM_DIR

# The macros' 0.04 ns slew limit on address and mask pins is met by no cell, so the
# run-time copy drops it and the constraints set their own.
$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D) $(BUILD)/logs
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The macro LEFs carry no antenna data, so each input pin gets a gate area for the router's repair.
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D) $(BUILD)/logs
	awk '/DIRECTION INPUT/ {print; print "      ANTENNAGATEAREA 0.06 ;"; next} {print}' $< > $@

# DESIGN INPUTS
export TOP := $(DESIGN)
RTL_INCLUDE := rtl
SOURCES ?= rtl/seg_pkg.sv $(filter-out rtl/seg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/seg_func.sdc
SDC_SHIFT ?= constraints/seg_shift.sdc

# SPEED GRADE
# The 100 MHz grade builds the base RTL unchanged (run r34 found no path that needs a change at
# 10 ns), with constraints of its own and the layout settings that flow/seg/seg100.tcl puts over
# the base's. Its design file is the base's with the grade's pixel period, which sign-off's bench
# passes to every run as +period_ns.
ifeq ($(GRADE),seg100)
SDC_FUNC := constraints/seg100_func.sdc
SDC_SHIFT := constraints/seg100_shift.sdc
export GRADE_SETTINGS := flow/seg/seg100.tcl
FLOW_GRADE := $(GRADE_SETTINGS)

$(BUILD)/design.json: design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json 10.0 > $@
endif
# The routed clock tree of each grade is resized on the sign-off extraction and routed again, in
# two rounds, and leaves still outside the window are then hung on a neighbouring net.
CLOCK_BALANCE := flow/$(DESIGN)/clock_balance_plan.tcl flow/$(DESIGN)/clock_leaf_plan.tcl flow/$(DESIGN)/clock_balance.tcl

export SOURCES RTL_INCLUDE
export SDC := $(SDC_FUNC)
export SDC_DIR := /opt/signoff
export CLOCK_GATE_PATTERN := *u_cell
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dfrtn_* \
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__buf_16 \
  sky130_fd_sc_hd__clkbuf_16
export THREADS

# CONTENT STAMPS
# A stage reruns only when the content of its inputs or settings changes. Each stamp
# holds the checksums, and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@{ sha256sum $(filter-out FORCE,$^) $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# SYNTHESIS
$(BUILD)/synth.stamp: $(SOURCES) $(SDC_FUNC) $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl FORCE
	$(call stamp,$(wildcard rtl/*.svh),"$(DONT_USE_CELLS)" "$(CLOCK_GATE_PATTERN)")

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(@D)/synth
	rm -rf $(@D)/synth/stages
	SYNTH_DIR=$(@D)/synth TMPDIR=/tmp $(SYNTH) > $(@D)/synth/synth.log 2>&1 || (tail -30 $(@D)/synth/synth.log; exit 1)
	cp $(@D)/synth/synth.v $@
	grep -E "cells|area" $(@D)/synth/synth_results.txt | head -5

synth: $(BUILD)/synth.v

# LAYOUT STAGES
FLOW_LIB := flow/lib.tcl flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/settings.tcl $(FLOW_GRADE)
export DESIGN BUILD

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v $(FLOW_LIB) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl \
    flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/scan.tcl $(SDC_FUNC) FORCE
	$(call stamp)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR) -log $(BUILD)/logs/2_floorplan.log flow/$(DESIGN)/floorplan.tcl > /dev/null

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb $(FLOW_LIB) flow/$(DESIGN)/place.tcl flow/$(DESIGN)/scan.tcl FORCE
	$(call stamp)

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(PNR) -log $(BUILD)/logs/3_place.log flow/$(DESIGN)/place.tcl > /dev/null
	$(LOG_CHECK) $(BUILD)/logs/2_floorplan.log $(BUILD)/logs/3_place.log

place: $(BUILD)/3_place.odb

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb $(FLOW_LIB) flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/clock_distribution.tcl \
    flow/$(DESIGN)/clock_arrivals.tcl flow/$(DESIGN)/clock_shift.tcl $(SDC_SHIFT) FORCE
	$(call stamp)

# The tree is built and repaired in the functional mode, then hold is repaired in the
# shift mode, each in a session with its own constraints.
$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(PNR) -log $(BUILD)/logs/4_cts.log flow/$(DESIGN)/clock.tcl > /dev/null
	SDC=$(SDC_SHIFT) $(PNR) -log $(BUILD)/logs/4_2_shift.log flow/$(DESIGN)/clock_shift.tcl > /dev/null
	$(LOG_CHECK) $(BUILD)/logs/4_cts.log $(BUILD)/logs/4_2_shift.log

cts: $(BUILD)/4_cts.odb

$(BUILD)/route.stamp: $(BUILD)/4_cts.odb $(FLOW_LIB) flow/$(DESIGN)/route.tcl flow/$(DESIGN)/route_shift.tcl \
    flow/$(DESIGN)/route_detail.tcl $(CLOCK_BALANCE) $(SDC_SHIFT) FORCE
	$(call stamp)

# One round of the routed balance step: a plan on the sign-off extraction in the open tool
# (script, plan file, log), then the layout tool applies it and routes the changed nets again.
define balance_round
	CLOCK_PLAN=$(2) $(VIEWER) -log $(BUILD)/logs/$(3)_plan.log flow/$(DESIGN)/$(1).tcl > /dev/null
	CLOCK_PLAN=$(2) $(PNR) -log $(BUILD)/logs/$(3).log flow/$(DESIGN)/clock_balance.tcl > /dev/null

endef

# Global routing and repair in the functional mode, hold in the shift mode, then the
# detailed route and the routed balance step.
$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(PNR) -log $(BUILD)/logs/5_1_grt.log flow/$(DESIGN)/route.tcl > /dev/null
	SDC=$(SDC_SHIFT) $(PNR) -log $(BUILD)/logs/5_2_shift.log flow/$(DESIGN)/route_shift.tcl > /dev/null
	$(PNR) -log $(BUILD)/logs/5_route.log flow/$(DESIGN)/route_detail.tcl > /dev/null
	$(foreach round,1 2,$(call balance_round,clock_balance_plan,clock_balance_$(round).txt,5_3_balance_$(round)))
	$(call balance_round,clock_leaf_plan,clock_leaf.txt,5_4_leaves)
	$(LOG_CHECK) $(BUILD)/logs/5_1_grt.log $(BUILD)/logs/5_2_shift.log $(BUILD)/logs/5_route.log \
	  $(BUILD)/logs/5_3_balance_1.log $(BUILD)/logs/5_3_balance_2.log $(BUILD)/logs/5_4_leaves.log

route: $(BUILD)/5_route.odb

include flow/views.mk

# ECO
# The functional change is made on the routed base database. Its RTL and test changes are
# patches in eco/, applied to a copy of the sources, and its cell changes come from the base
# netlist, where the decision nets are found by simulation against the RTL.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The routed layouts of a grade: the base grade has its ECO revision beside it.
LAYOUTS = $(BUILD) $(if $(filter $(DESIGN),$(GRADE)),$(ECO))
ECO_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SOURCES))

ECO_INPUTS := $(SOURCES) design.json $(wildcard model/*.py tb/*.sv tb/models/*.sv tests/cases/*/*)

$(ECO)/src.stamp: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	$(call stamp)

# The copy's bench reads the copy's cases, which its own model writes again.
$(ECO_SRC)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/cases
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i 's#case_root = "tests/cases"#case_root = "$(ECO_SRC)/tests/cases"#' $(ECO_SRC)/tb/seg_tb.sv
	grep -q 'case_root = "$(ECO_SRC)/tests/cases"' $(ECO_SRC)/tb/seg_tb.sv
	python3 $(ECO_SRC)/model/gen_cases.py > $(ECO)/gen_cases.log
	sed -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' -e 's#"tests/cases"#"$(ECO_SRC)/tests/cases"#' design.json > $@

# Two netlists of the patched RTL. synth.v is the base netlist with the net search's cell
# changes, the same change that the layout makes. The four-state check runs on it, and the
# equivalence job proves it equal to the patched RTL before layout. resynth/synth.v is the
# patched RTL's own synthesis, which sign-off compares with the ECO layout register by register
# and through which the equivalence job proves both netlists.
$(ECO)/synth.v: $(BUILD)/synth.v $(ECO_SRC)/design.json flow/$(DESIGN)/eco_nets.py
	@mkdir -p $(ECO)/synth
	python3 flow/$(DESIGN)/eco_nets.py $(BUILD)/synth.v $(SLOW_LIB) $(ECO)/synth/delta.tcl \
	  --apply $(ECO)/synth/synth.v > $(ECO)/synth/eco_nets.log
	cp $(ECO)/synth/synth.v $@

# The operators are built as in the base synthesis. Built otherwise, the position hash's
# multiplier left u_stats.s2_key[0] undecided in sign-off's comparison with the layout.
$(ECO)/resynth/synth.v: $(ECO_SRC)/design.json $(BUILD)/synth.v $(SDC_FUNC) $(MACRO_LIBS) $(MACRO_LEFS) tools/synth.tcl
	@mkdir -p $(ECO)/resynth
	rm -rf $(ECO)/resynth/stages
	cp $(BUILD)/synth/choices.txt $(ECO)/resynth/base_choices.txt
	SOURCES="$(ECO_SOURCES)" SYNTH_DIR=$(ECO)/resynth SYNTH_LIKE=$(ECO)/resynth/base_choices.txt TMPDIR=/tmp $(SYNTH) \
	  > $(ECO)/resynth/synth.log 2>&1 || (tail -30 $(ECO)/resynth/synth.log; exit 1)

eco: $(ECO)/resynth/synth.v

$(ECO)/delta.tcl: $(BUILD)/final.def flow/$(DESIGN)/eco_nets.py
	@mkdir -p $(@D)
	python3 flow/$(DESIGN)/eco_nets.py $(BUILD)/final.v $(SLOW_LIB) $@

$(ECO)/5_route.odb: $(BUILD)/final.def $(ECO)/delta.tcl $(FLOW_LIB) flow/$(DESIGN)/eco.tcl
	@mkdir -p $(ECO)/logs
	BUILD=$(ECO) ECO_START=$(BUILD)/final.odb ECO_DELTA=$(ECO)/delta.tcl $(PNR) -log $(ECO)/logs/eco.log \
	  flow/$(DESIGN)/eco.tcl > /dev/null
	$(LOG_CHECK) $(ECO)/logs/eco.log

$(ECO)/final.def: $(ECO)/5_route.odb flow/$(DESIGN)/final.tcl
	BUILD=$(ECO) VIEWS=$(ECO)/views $(PNR) -log $(ECO)/logs/final.log flow/$(DESIGN)/final.tcl > /dev/null

$(ECO)/final.gds: $(ECO)/final.def flow/gds_merge.py
	klayout -zz -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" \
	  -rd cells="$(abspath $(CELL_GDS))" -rd source=$< -rd target=$@ -r flow/gds_merge.py > $(ECO)/logs/gds.log 2>&1 || \
	  (tail $(ECO)/logs/gds.log; exit 1)

$(ECO)/eq/run.log: $(ECO)/final.def $(ECO)/synth.v $(ECO)/resynth/synth.v $(EQUIV)
	SOURCES="$(ECO_SOURCES)" SYNTH_DIR=$(ECO)/resynth $(EQUIV) $(ECO)/synth.v $(ECO)/eq/synth
	SOURCES="$(ECO_SOURCES)" SYNTH_DIR=$(ECO)/resynth $(EQUIV) $(ECO)/final.v $(ECO)/eq/layout
	cat $(ECO)/eq/synth/run.log $(ECO)/eq/layout/run.log > $@

eco-equivalence: $(ECO)/eq/run.log

# The routed base netlist, proved through the base synthesis as the placed one is in CI.
$(BUILD)/eq_final/run.log: $(BUILD)/final.def $(EQUIV)
	SYNTH_DIR=$(BUILD)/synth $(EQUIV) $(BUILD)/final.v $(BUILD)/eq_final

equivalence: $(BUILD)/eq_final/run.log

# The net search must refuse a base netlist whose class flop no longer loads its decision.
check-eco-nets-selftest: $(BUILD)/final.def
	@mkdir -p $(ECO)/selftest
	sed -e '/u_classifier.rec_header\[9\]\$$_DFFE_PP_ *(.D(/ s/(.D([^)]*)/(.D(\\u_classifier.rec_header[9] )/' \
	  $(BUILD)/final.v > $(ECO)/selftest/bad.v
	! cmp -s $(BUILD)/final.v $(ECO)/selftest/bad.v
	if python3 flow/$(DESIGN)/eco_nets.py $(ECO)/selftest/bad.v $(SLOW_LIB) $(ECO)/selftest/delta.tcl \
	    > $(ECO)/selftest/eco_nets.log 2>&1; then echo "the net search passed a broken base netlist"; exit 1; fi
	grep -q "rec_header\[9\].* differs from the base RTL" $(ECO)/selftest/eco_nets.log
	@echo "the net search fails on the broken base netlist as it should"

# The change adds no flip-flop, so the base chain report holds for its netlist.
check-eco-scan-shift: $(ECO)/final.def
	python3 scripts/scan_shift.py $(ECO)/final.v --report $(BUILD)/reports/scan_chains.rpt --work $(CHECKS)/scan_eco

check-eco-xprop: $(ECO)/synth.v $(ECO)/final.def
	tools/xcheck.sh $(ECO_SRC) $(CHECKS)/xcheck/eco_rtl
	for netlist in $(ECO)/synth.v $(ECO)/final.v; do \
	  tools/xcheck.sh $$netlist $(CHECKS)/xcheck/eco_$$(basename $$netlist .v) || exit 1; done

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(BUILD)/3_place.odb
	CHECK_DB=$(BUILD)/3_place.odb $(PNR) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null || \
	  (grep FAIL $(BUILD)/logs/check_floorplan.log; exit 1)

# The check must fail on a copy with a pin on the north edge and a macro turned.
check-floorplan-selftest: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/selftest
	BAD_DB=$(BUILD)/selftest/bad.odb $(PNR) -log $(BUILD)/logs/selftest_break.log scripts/check_floorplan_break.tcl > /dev/null
	if CHECK_DB=$(BUILD)/selftest/bad.odb $(PNR) -log $(BUILD)/logs/selftest_check.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -q "FAIL pin scan_en is on the north edge" $(BUILD)/logs/selftest_check.log
	grep -q "FAIL macro .* stands R180" $(BUILD)/logs/selftest_check.log
	@echo "check_floorplan fails on the bad floorplan as it should"

# The placed-design checks must fail on a copy with an unclocked flop, a misplaced macro
# and an open supply pin, and the log check on a constraint that names no port.
ci-checks-selftest: $(BUILD)/3_place.odb
	@mkdir -p $(BUILD)/selftest
	BAD_DB=$(BUILD)/selftest/bad_checks.odb $(PNR) -log $(BUILD)/logs/selftest_checks_break.log flow/$(DESIGN)/checks_break.tcl > /dev/null
	if $(LOG_CHECK) $(BUILD)/logs/selftest_checks_break.log > /dev/null; then echo "the log check passed a bad constraint"; exit 1; fi
	cp $(BUILD)/selftest/bad_checks.odb $(BUILD)/selftest_bad.odb
	if CHECK_STAGE=selftest_bad $(PNR) -log $(BUILD)/logs/selftest_checks.log flow/$(DESIGN)/checks.tcl > /dev/null; then \
	  echo "the placed-design checks passed a bad design"; exit 1; fi
	rm $(BUILD)/selftest_bad.odb
	grep -q "FAIL .* unconstrained endpoints" $(BUILD)/logs/selftest_checks.log
	grep -q "FAIL macro .* is outside the core" $(BUILD)/logs/selftest_checks.log
	grep -q "FAIL macro .* is off the manufacturing grid" $(BUILD)/logs/selftest_checks.log
	grep -q "FAIL .* supply pins are not connected" $(BUILD)/logs/selftest_checks.log
	@echo "the placed-design checks fail on the bad design as they should"

# CI FLOW
# Synthesis through placement, the flow's own checks on the placed design, the proof of
# its netlist against the RTL, and the early sign-off on its DEF.
$(BUILD)/reports/checks.rpt: $(BUILD)/3_place.odb flow/$(DESIGN)/checks.tcl
	CHECK_STAGE=3_place $(PNR) -log $(BUILD)/logs/checks.log flow/$(DESIGN)/checks.tcl > /dev/null || \
	  (grep FAIL $(BUILD)/logs/checks.log; exit 1)

$(BUILD)/eq/run.log: $(BUILD)/3_place.odb $(EQUIV)
	SYNTH_DIR=$(BUILD)/synth $(EQUIV) $(BUILD)/3_place.v $(BUILD)/eq

early: $(BUILD)/3_place.odb $(if $(filter-out $(DESIGN),$(GRADE)),$(BUILD)/design.json)
	signoff run signoff/$(GRADE).toml --early $(BUILD)/3_place.def --out build/signoff/early-$(GRADE)

ci-flow: $(BUILD)/reports/checks.rpt $(BUILD)/eq/run.log early ci-check-floorplan check-floorplan-selftest ci-checks-selftest

# The floorplan check in CI, where a failure that signoff/pending lists is reported as OPEN with its
# reason, as make signoff reports it, and any other failure fails.
CHECK_KEY = $(if $(filter $(DESIGN),$(GRADE)),check-floorplan,$(GRADE)/check-floorplan)
PENDING ?= signoff/pending
.PHONY: ci-check-floorplan
ci-check-floorplan:
	@mkdir -p $(BUILD)/logs
	@if $(MAKE) --no-print-directory check-floorplan > $(BUILD)/logs/ci-check-floorplan.log 2>&1; then \
	  echo "PASS  $(CHECK_KEY)"; \
	elif reason=$$(awk -v key="$(CHECK_KEY)" '$$1 == key {$$1 = ""; print substr($$0, 2)}' $(PENDING)) && \
	    [ -n "$$reason" ]; then \
	  grep "^FAIL" $(BUILD)/logs/ci-check-floorplan.log; echo "OPEN  $(CHECK_KEY): $$reason"; \
	else cat $(BUILD)/logs/ci-check-floorplan.log; echo "FAIL  $(CHECK_KEY)"; exit 1; fi

# CLOCK TREE CHECK
# The clk_pix tree of the routed layout against the specification's latency and skew, by the
# project's own measure on the sign-off extraction (flow/seg/clock_check.tcl).
CLOCK_CHECK_SCRIPTS := flow/$(DESIGN)/clock_check.tcl flow/$(DESIGN)/clock_arrivals.tcl $(FLOW_LIB)
.PHONY: check-clock-tree check-clock-tree-selftest check-eco-clock-tree

check-clock-tree: $(BUILD)/final.def $(CLOCK_CHECK_SCRIPTS)
	$(VIEWER) -log $(BUILD)/logs/clock_check.log flow/$(DESIGN)/clock_check.tcl > /dev/null || \
	  (grep -h "^CLOCK\|ERROR" $(BUILD)/logs/clock_check.log; exit 1)
	grep -h "^CLOCK" $(BUILD)/logs/clock_check.log

# The ECO revision's two new flip-flops join leaves of the base's tree, so its routed tree is
# checked by the same measure.
check-eco-clock-tree: $(ECO)/final.def $(CLOCK_CHECK_SCRIPTS)
	BUILD=$(ECO) $(VIEWER) -log $(ECO)/logs/clock_check.log flow/$(DESIGN)/clock_check.tcl > /dev/null || \
	  (grep -h "^CLOCK\|ERROR" $(ECO)/logs/clock_check.log; exit 1)
	grep -h "^CLOCK" $(ECO)/logs/clock_check.log

# The check must fail on a copy of the layout in which one register takes clk_pix from the pin,
# ahead of the tree.
check-clock-tree-selftest: $(BUILD)/final.def $(CLOCK_CHECK_SCRIPTS) flow/$(DESIGN)/clock_check_break.tcl
	@mkdir -p $(BUILD)/selftest
	CLOCK_CHECK_DEF=$(BUILD)/selftest/clock_break.def $(VIEWER) -log $(BUILD)/logs/clock_check_break.log \
	  flow/$(DESIGN)/clock_check_break.tcl > /dev/null
	if CLOCK_CHECK_DEF=$(BUILD)/selftest/clock_break.def $(VIEWER) -log $(BUILD)/logs/clock_check_selftest.log \
	    flow/$(DESIGN)/clock_check.tcl > /dev/null; then echo "the clock check passed a register ahead of the tree"; exit 1; fi
	grep "^CLOCK FAIL: .*skew [0-9]* ps (target 100)" $(BUILD)/logs/clock_check_selftest.log
	@echo "the clock check fails on the register ahead of the tree as it should"

# Where the routed tree's skew lies, by clock group and leaf, and what the balance step's cells would
# move on the earliest leaves (a report, not a check).
clock-leaves: $(BUILD)/final.def flow/$(DESIGN)/clock_leaves.tcl $(FLOW_LIB)
	$(VIEWER) -log $(BUILD)/logs/clock_leaves.log flow/$(DESIGN)/clock_leaves.tcl > $(BUILD)/logs/clock_leaves.out 2>&1 || \
	  (grep -h "ERROR\|Error" $(BUILD)/logs/clock_leaves.out; exit 1)
	sed -n '1,12p' $(BUILD)/reports/clock_leaves.rpt

# The clock gates' registers, enable shares and estimated saving on sign-off's workload, from a whole
# sign-off run of the grade.
clock-gates: $(BUILD)/final.def scripts/clock_gate_savings.py
	python3 scripts/clock_gate_savings.py $(BUILD)/final.v $(SIGNOFF_OUT)/$(GRADE) | tee $(BUILD)/reports/clock_gates.rpt

# The clock insertion delays of the integration notes, at each sign-off corner, on the sign-off run's
# extraction of that corner.
DELAY_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
insertion-delays: $(BUILD)/final.def flow/$(DESIGN)/insertion_delays.tcl
	rm -f $(BUILD)/reports/insertion_delays.rpt
	for corner in $(DELAY_CORNERS); do \
	  test -f $(SIGNOFF_OUT)/$(GRADE)/parasitics/$$corner.spef || { echo "no sign-off extraction at $$corner"; exit 1; }; \
	  DELAY_CORNER=$$corner DELAY_SPEF=$(SIGNOFF_OUT)/$(GRADE)/parasitics/$$corner.spef CELL_LIB_DIR=$(CELL_LIB_DIR) \
	    $(VIEWER) flow/$(DESIGN)/insertion_delays.tcl > $(BUILD)/logs/insertion_delays_$$corner.log 2>&1 || \
	    { grep -h "ERROR\|Error" $(BUILD)/logs/insertion_delays_$$corner.log; exit 1; }; \
	  grep -h "^INSERTION" $(BUILD)/logs/insertion_delays_$$corner.log >> $(BUILD)/reports/insertion_delays.rpt || exit 1; \
	done
	cat $(BUILD)/reports/insertion_delays.rpt

# The worst slack and path of each unit at one stage (UNIT_STAGE), for the run records.
UNIT_STAGE ?= 3_place
unit-paths: $(BUILD)/$(UNIT_STAGE).odb flow/$(DESIGN)/unit_paths.tcl
	UNIT_STAGE=$(UNIT_STAGE) $(PNR) -log $(BUILD)/logs/unit_paths_$(UNIT_STAGE).log flow/$(DESIGN)/unit_paths.tcl > /dev/null || \
	  (tail $(BUILD)/logs/unit_paths_$(UNIT_STAGE).log; exit 1)
	cat $(BUILD)/reports/$(UNIT_STAGE).units.rpt

clean:
	rm -rf $(BUILD)

# PICTURES
# The layout pictures in runs/ are made with PICTURE_WIDTH=1300, and the density picture with the
# default width, at which the cell clusters still show under the congestion map.
PICTURE_WIDTH ?= 2400

pictures: $(BUILD)/pictures/2_floorplan.png $(BUILD)/pictures/3_place.png $(BUILD)/pictures/5_route.png \
  $(BUILD)/pictures/density.png $(ECO)/pictures/final.png

# Cells, met5 straps and the global router's congestion map of the placement that the detailed route
# starts from, which the route stage saves beside its database.
$(BUILD)/pictures/density.png: $(BUILD)/5_route.odb flow/$(DESIGN)/density_picture.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	PICTURE_DEF=$(BUILD)/5_2_grt.def PICTURE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) \
	  flow/$(DESIGN)/density_picture.tcl > $(BUILD)/logs/picture_density.log 2>&1 || (tail $(BUILD)/logs/picture_density.log; exit 1)

$(BUILD)/pictures/%.png: $(BUILD)/%.def flow/picture.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	PICTURE_DEF=$< PICTURE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) flow/picture.tcl > $(BUILD)/logs/picture_$*.log 2>&1

$(ECO)/pictures/final.png: $(ECO)/final.def flow/picture.tcl
	@mkdir -p $(@D) $(ECO)/logs
	PICTURE_DEF=$< PICTURE=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) flow/picture.tcl > $(ECO)/logs/picture.log 2>&1

# MACRO PATHS
# The worst paths launched at and captured by the macros in both revisions, each mode and corner,
# with the sign-off extraction, for the run records.
macro-paths: $$(addsuffix /final.def,$$(LAYOUTS))
	for build in $(LAYOUTS); do for corner in slow fast; do for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  BUILD=$$build MACRO_CORNER=$$corner SDC=$$sdc $(PNR) -log $$build/logs/macro_paths_$$corner.$$(basename $$sdc .sdc).log \
	    flow/$(DESIGN)/macro_paths.tcl > /dev/null || exit 1; \
	done; done; done
	ls $(addsuffix /reports/macro_paths.*.rpt,$(LAYOUTS))

# SIGN-OFF CONFIGURATIONS
# The power sources in both configurations and the cells that the ECO removes follow the layout.
# signoff-config writes those lines from the floorplan report and the ECO's net search, and
# check-signoff-config fails while the committed lines differ from the build.
# A grade other than the base has no ECO revision.
ECO_CONFIG = $(if $(filter $(DESIGN),$(GRADE)),--eco-delta $(ECO)/delta.tcl --eco signoff/$(DESIGN)_eco.toml)
SIGNOFF_CONFIG = python3 scripts/signoff_config.py --power $(BUILD)/reports/power_sources.toml \
  --base signoff/$(GRADE).toml $(ECO_CONFIG)

signoff-config: $(BUILD)/2_floorplan.odb $$(if $$(ECO_CONFIG),$$(ECO)/delta.tcl)
	$(SIGNOFF_CONFIG) --write

check-signoff-config: $(BUILD)/2_floorplan.odb $$(if $$(ECO_CONFIG),$$(ECO)/delta.tcl)
	$(SIGNOFF_CONFIG)

# SIGN-OFF
# Both revisions of the base grade and the 100 MHz grade from RTL to GDS and views, then the
# sign-off command on each configuration and the project's own checks, with their self-tests. Every
# step runs even after an earlier one failed. A failed check whose name stands in signoff/pending
# (GRADE/NAME for a grade's check) is reported as OPEN with its listed reason; any other failure
# fails the target at the end. A SIGNOFF OPEN verdict exits 0, because all of its failures stand in
# signoff/pending.
SIGNOFF_CHECKS := check-signoff-config check-floorplan check-floorplan-selftest check-scan-shift check-scan-shift-selftest \
  check-xprop check-xprop-selftest check-eco-nets-selftest check-eco-scan-shift check-eco-xprop eco-equivalence \
  check-views check-eco-views check-views-selftest check-lef check-eco-lef check-lef-selftest \
  check-view-sdc check-eco-view-sdc check-view-sdc-selftest check-eco-supply check-eco-supply-selftest \
  chain-paths chain-paths-selftest macro-paths check-clock-tree check-clock-tree-selftest check-eco-clock-tree check-regs-unit \
  check-regs-unit-selftest handoff-reports handoff-reports-selftest equivalence check-equivalence-selftest \
  check-hash-mutant-selftest check-hash-mutant-idle-selftest check-hash-mutant-equal check-hash-mutant-equal-selftest
GRADES := seg100
GRADE_CHECKS := check-signoff-config check-floorplan check-scan-shift check-xprop check-views check-lef check-view-sdc \
  chain-paths macro-paths check-clock-tree handoff-reports equivalence
SIGNOFF_RUN ?= signoff run
# --record renews runs/signoff.csv after a change that moves the figures; --release is the
# release run, in which nothing may stay open.
SIGNOFF_FLAGS ?=

# Each result line goes to the terminal and to SIGNOFF_RESULTS, from which the end is judged.
SIGNOFF_RESULTS = $(BUILD)/logs/signoff_results.txt

# One sign-off run.
define run_signoff
  { $(SIGNOFF_RUN) signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1; echo $$? > $(BUILD)/logs/signoff_$(1).status; } | \
    tee $(BUILD)/logs/signoff_$(1).log; \
  if [ "$$(cat $(BUILD)/logs/signoff_$(1).status)" = 0 ]; then echo "PASS  signoff:$(1)" | tee -a $(SIGNOFF_RESULTS); \
  else echo "FAIL  signoff:$(1)" | tee -a $(SIGNOFF_RESULTS); fi
endef

# One check: PASS, OPEN when it failed and signoff/pending lists it, else FAIL.
define run_check
  if $(MAKE) --no-print-directory $(2) $(1) XPROP_NETLISTS="$(3)" > $(4) 2>&1; then line="PASS  $(5)"; \
  elif reason=$$(awk -v key="$(5)" '$$1 == key {$$1 = ""; print substr($$0, 2)}' signoff/pending) && [ -n "$$reason" ]; then \
    line="OPEN  $(5) (see $(4)): $$reason"; \
  else line="FAIL  $(5) (see $(4))"; fi; \
  echo "$$line" | tee -a $(SIGNOFF_RESULTS)
endef

grade-views:
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade views build/$$grade/design.json || exit 1; done

# The base's checks run beside the grades' sign-off runs, and the grades' checks after them.
signoff: views eco grade-views
	@mkdir -p $(BUILD)/logs; rm -f $(SIGNOFF_RESULTS); \
	for config in $(DESIGN) $(DESIGN)_eco; do \
	  $(call run_signoff,$$config); \
	done; \
	{ for check in $(SIGNOFF_CHECKS); do \
	    $(call run_check,$$check,,$(BUILD)/synth.v $(BUILD)/final.v,$(BUILD)/logs/$$check.log,$$check); \
	  done > $(BUILD)/logs/signoff_checks.out 2>&1; } & checks=$$!; \
	for config in $(GRADES); do \
	  $(call run_signoff,$$config); \
	done; \
	wait $$checks; cat $(BUILD)/logs/signoff_checks.out; \
	for grade in $(GRADES); do for check in $(GRADE_CHECKS); do \
	  $(call run_check,$$check,GRADE=$$grade,build/$$grade/synth.v build/$$grade/final.v,build/$$grade/logs/$$check.log,$$grade/$$check); \
	done; done; \
	failed=$$(awk '$$1 == "FAIL" {printf " %s", $$2}' $(SIGNOFF_RESULTS)); \
	open=$$(awk '$$1 == "OPEN" {printf " %s", $$2}' $(SIGNOFF_RESULTS)); \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "make signoff: no unlisted failure; open and listed in signoff/pending:$$open"; exit 0; fi; \
	echo "make signoff: no check failed"
