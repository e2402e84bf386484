# FINAL DATABASE, GDS AND VIEWS
# Included by the Makefile after the layout stages. The view rules are patterns on a revision's
# folder, so the base (BUILD) and the ECO revision (ECO) get the same set.
.PHONY: check-views check-eco-views check-views-selftest check-lef check-eco-lef check-lef-selftest \
  check-view-sdc check-eco-view-sdc check-view-sdc-selftest handoff-reports handoff-reports-selftest

VIEWS := $(BUILD)/views
export VIEWS
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_slow.spef $(DESIGN)_typical.spef $(DESIGN)_fast.spef \
  $(DESIGN)_slow.lib $(DESIGN)_typical.lib $(DESIGN)_fast.lib $(DESIGN)_shift_slow.lib $(DESIGN)_shift_typical.lib \
  $(DESIGN)_shift_fast.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc pin_order.txt
export TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
.NOTINTERMEDIATE: $(addprefix %/views/,$(VIEW_FILES))

$(BUILD)/final.def: $(BUILD)/5_route.odb flow/$(DESIGN)/final.tcl
	$(PNR) -log $(BUILD)/logs/final.log flow/$(DESIGN)/final.tcl > /dev/null

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds_merge.py
	klayout -zz -rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" \
	  -rd cells="$(abspath $(CELL_GDS))" -rd source=$< -rd target=$@ -r flow/gds_merge.py > $(BUILD)/logs/gds.log 2>&1 || \
	  (tail $(BUILD)/logs/gds.log; exit 1)

$(BUILD)/reports/pin_order.txt: $(BUILD)/2_floorplan.odb
	@test -s $@ || (echo "the floorplan stage wrote no $@"; exit 1)

# The final stage writes the netlist and the abstract beside the DEF.
%/views/$(DESIGN).v %/views/$(DESIGN).lef: %/final.def
	@for file in $*/views/$(DESIGN).v $*/views/$(DESIGN).lef; do \
	  test -s $$file || { echo "$$file is missing: the final stage of $* writes it"; exit 1; }; done

# Every corner's parasitics come from one session of the open tool, which extracts as sign-off does.
%/views/$(DESIGN)_slow.spef %/views/$(DESIGN)_typical.spef %/views/$(DESIGN)_fast.spef: %/final.def flow/$(DESIGN)/views.tcl
	BUILD=$* VIEWS=$*/views VIEW_PARASITICS=1 $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS) \
	  -log $*/logs/views_parasitics.log flow/$(DESIGN)/views.tcl > /dev/null

%/views/$(DESIGN).gds: %/final.gds
	cp $< $@

# Both revisions keep the base's pins.
%/views/pin_order.txt: $(BUILD)/reports/pin_order.txt %/final.def
	@mkdir -p $(@D)
	cp $< $@

# TIMING MODELS
# One session a corner, each on its own parasitics. The models leave out the driving cells,
# which would be counted into every arc. The functional models come from the project's SDC and
# the shift models from the resolved shift SDC of the views, which holds the shift's case analysis.
define timing_model
	sed '/set_driving_cell/d' $(3) > $*/model_$(2).sdc
	BUILD=$* VIEWS=$*/views VIEW_CORNER=$(1) VIEW_MODEL=$(2) VIEW_SDC=$*/model_$(2).sdc $(PNR) \
	  -log $*/logs/views_$(2).log flow/$(DESIGN)/views.tcl > /dev/null
	test -s $*/views/$(2).lib
endef

%/views/$(DESIGN)_slow.lib: %/final.def %/views/$(DESIGN)_slow.spef flow/$(DESIGN)/views.tcl $(SDC_FUNC)
	$(call timing_model,slow,$(DESIGN)_slow,$(SDC_FUNC))

%/views/$(DESIGN)_typical.lib: %/final.def %/views/$(DESIGN)_typical.spef flow/$(DESIGN)/views.tcl $(SDC_FUNC)
	$(call timing_model,typical,$(DESIGN)_typical,$(SDC_FUNC))

%/views/$(DESIGN)_fast.lib: %/final.def %/views/$(DESIGN)_fast.spef flow/$(DESIGN)/views.tcl $(SDC_FUNC)
	$(call timing_model,fast,$(DESIGN)_fast,$(SDC_FUNC))

%/views/$(DESIGN)_shift_slow.lib: %/final.def %/views/$(DESIGN)_slow.spef %/views/$(DESIGN)_shift.sdc flow/$(DESIGN)/views.tcl
	$(call timing_model,slow,$(DESIGN)_shift_slow,$*/views/$(DESIGN)_shift.sdc)

%/views/$(DESIGN)_shift_typical.lib: %/final.def %/views/$(DESIGN)_typical.spef %/views/$(DESIGN)_shift.sdc flow/$(DESIGN)/views.tcl
	$(call timing_model,typical,$(DESIGN)_shift_typical,$*/views/$(DESIGN)_shift.sdc)

%/views/$(DESIGN)_shift_fast.lib: %/final.def %/views/$(DESIGN)_fast.spef %/views/$(DESIGN)_shift.sdc flow/$(DESIGN)/views.tcl
	$(call timing_model,fast,$(DESIGN)_shift_fast,$*/views/$(DESIGN)_shift.sdc)

# RESOLVED CONSTRAINTS
# Each mode's constraints as the timer holds them once the tree is built, with both corners'
# parasitics loaded, so that the port delays name their reference pins and nothing is sourced.
define resolved_sdc
	BUILD=$* VIEWS=$*/views VIEW_MODE=$(1) VIEW_SDC=$(2) $(PNR) -log $*/logs/views_$(1).log \
	  flow/$(DESIGN)/views.tcl > /dev/null
endef

%/views/$(DESIGN)_func.sdc: %/final.def %/views/$(DESIGN)_slow.spef %/views/$(DESIGN)_fast.spef \
    flow/$(DESIGN)/views.tcl $(SDC_FUNC)
	$(call resolved_sdc,func,$(SDC_FUNC))

%/views/$(DESIGN)_shift.sdc: %/final.def %/views/$(DESIGN)_slow.spef %/views/$(DESIGN)_fast.spef \
    flow/$(DESIGN)/views.tcl $(SDC_SHIFT)
	$(call resolved_sdc,shift,$(SDC_SHIFT))

final: $(BUILD)/final.gds

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	ls -l $(VIEWS)

# ECO is set further down the Makefile, so its target names wait for the second expansion.
.SECONDEXPANSION:
eco: $$(addprefix $$(ECO)/views/,$$(VIEW_FILES)) $$(ECO)/synth.v
	ls -l $(ECO)/views

# VIEW CHECKS
# The port timing of the views is compared with the slack check of sign-off on the same layout.
# The configurations name the layouts in build/; with another BUILD or ECO, name a copy of
# each that points there, or the comparison stops on the differing netlists.
VIEWS_CONFIG ?= signoff/$(GRADE).toml
ECO_VIEWS_CONFIG ?= signoff/$(DESIGN)_eco.toml
VIEWS_TOLERANCE := 0.03
VIEW_CORNERS = --corner slow:$(SLOW_LIB) --corner typical:$(TYPICAL_LIB) --corner fast:$(FAST_LIB)
VIEW_CHECK = python3 scripts/check_views.py $(VIEW_CORNERS) --tolerance $(VIEWS_TOLERANCE)

# Sign-off's verdict does not matter here, only its record of the port paths, which the
# comparison fails without.
%/view_checks/signoff.log: %/final.def $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	$(SIGNOFF_RUN) $(if $(filter $(ECO),$*),$(ECO_VIEWS_CONFIG),$(VIEWS_CONFIG)) --only slack \
	  --out $*/view_checks/signoff -j $(SIGNOFF_JOBS) > $@.run 2>&1; echo "exit $$?" >> $@.run; mv $@.run $@
	tail -2 $@

# The functional models and every corner's SPEF, then the shift models.
define view_timing_checks
	$(VIEW_CHECK) --views $(1) --signoff $(2)/signoff --spef > $(2)/views.rpt || (grep FAIL $(2)/views.rpt; exit 1)
	tail -1 $(2)/views.rpt
	$(VIEW_CHECK) --views $(1) --signoff $(2)/signoff --mode shift --models $(DESIGN)_shift > $(2)/views_shift.rpt || \
	  (grep FAIL $(2)/views_shift.rpt; exit 1)
	tail -1 $(2)/views_shift.rpt
endef

check-views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(BUILD)/view_checks/signoff.log
	$(call view_timing_checks,$(VIEWS),$(BUILD)/view_checks)

check-eco-views: eco $$(ECO)/view_checks/signoff.log
	$(call view_timing_checks,$(ECO)/views,$(ECO)/view_checks)

# The comparison must fail on slow and typical models whose output m_rec_tdata[3] leaves 0.1 ns
# late and whose input reg_addr[0] holds 0.1 ns less than the layout, on a typical SPEF with one
# net's capacitance doubled, on a fast shift model off in the same way at scan_out[3] and
# scan_in[7], and on views without the typical shift model.
SELFTEST_VIEWS := $(BUILD)/view_checks/selftest

check-views-selftest: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(BUILD)/view_checks/signoff.log
	python3 scripts/views_break.py $(VIEWS) $(SELFTEST_VIEWS)/func --models $(DESIGN)_slow $(DESIGN)_typical \
	  --spef $(DESIGN)_typical.spef
	if $(VIEW_CHECK) --views $(SELFTEST_VIEWS)/func --signoff $(BUILD)/view_checks/signoff --spef \
	    > $(SELFTEST_VIEWS)/func.rpt; then echo "the view comparison passed broken models"; exit 1; fi
	for corner in slow typical; do \
	  grep -q "^FAIL m_rec_tdata\[3\] output setup at $$corner" $(SELFTEST_VIEWS)/func.rpt || exit 1; \
	  grep -q "^FAIL reg_addr\[0\] input hold at $$corner" $(SELFTEST_VIEWS)/func.rpt || exit 1; done
	grep -q "^FAIL the typical SPEF differs from sign-off's extraction at line" $(SELFTEST_VIEWS)/func.rpt
	grep -q "^VIEWS FAIL: 7 faults" $(SELFTEST_VIEWS)/func.rpt
	python3 scripts/views_break.py $(VIEWS) $(SELFTEST_VIEWS)/shift --models $(DESIGN)_shift_fast \
	  --output-pin 'scan_out[3]' --input-pin 'scan_in[7]'
	if $(VIEW_CHECK) --views $(SELFTEST_VIEWS)/shift --signoff $(BUILD)/view_checks/signoff --mode shift \
	    --models $(DESIGN)_shift > $(SELFTEST_VIEWS)/shift.rpt; then echo "the view comparison passed a broken shift model"; exit 1; fi
	grep -q "^FAIL scan_out\[3\] output setup at fast" $(SELFTEST_VIEWS)/shift.rpt
	grep -q "^FAIL scan_in\[7\] input hold at fast" $(SELFTEST_VIEWS)/shift.rpt
	grep -q "^VIEWS FAIL: 3 faults" $(SELFTEST_VIEWS)/shift.rpt
	python3 scripts/views_break.py $(VIEWS) $(SELFTEST_VIEWS)/missing --models --drop $(DESIGN)_shift_typical.lib
	if $(VIEW_CHECK) --views $(SELFTEST_VIEWS)/missing --signoff $(BUILD)/view_checks/signoff --mode shift \
	    --models $(DESIGN)_shift > $(SELFTEST_VIEWS)/missing.rpt; then echo "the view comparison passed a missing model"; exit 1; fi
	grep -q "^VIEWS FAIL: .*$(DESIGN)_shift_typical.lib" $(SELFTEST_VIEWS)/missing.rpt
	@echo "the view comparison fails on the broken models, the changed SPEF and the missing model as it should"

# The abstract against the routed layout: pins, obstructions and the supply straps.
LEF_CHECK = python3 scripts/check_lef.py --design $(DESIGN) --pin-layers met2 met3 --supply-layer met5

check-lef: $(VIEWS)/$(DESIGN).lef
	$(LEF_CHECK) $< $(BUILD)/final.def

check-eco-lef: $$(ECO)/views/$(DESIGN).lef
	$(LEF_CHECK) $< $(ECO)/final.def

# The check must fail on a pin moved 1 um, on met5 obstructed over the die as the router writes
# the abstract, and on a VDD strap that stops 10 um short of the east edge.
check-lef-selftest: $(VIEWS)/$(DESIGN).lef
	python3 scripts/lef_break.py $< $(BUILD)/view_checks/lef
	if $(LEF_CHECK) $(BUILD)/view_checks/lef/moved_pin.lef $(BUILD)/final.def > $(BUILD)/view_checks/lef/moved_pin.log; \
	  then echo "the LEF check passed a moved pin"; exit 1; fi
	grep -q "^FAIL pin clk_pix has" $(BUILD)/view_checks/lef/moved_pin.log
	if $(LEF_CHECK) $(BUILD)/view_checks/lef/obstructed_supply.lef $(BUILD)/final.def > $(BUILD)/view_checks/lef/obstructed_supply.log; \
	  then echo "the LEF check passed an obstructed met5"; exit 1; fi
	grep -q "^FAIL an obstruction on met5" $(BUILD)/view_checks/lef/obstructed_supply.log
	if $(LEF_CHECK) $(BUILD)/view_checks/lef/short_strap.lef $(BUILD)/final.def > $(BUILD)/view_checks/lef/short_strap.log; \
	  then echo "the LEF check passed a short strap"; exit 1; fi
	grep -q "^FAIL the VDD strap .* is no pin from edge to edge" $(BUILD)/view_checks/lef/short_strap.log
	@echo "the LEF check fails on the three broken abstracts as it should"

# Each mode's SDC in a plain timing session with the view netlist, the cells' Liberty of each
# corner and the macros' run-time copies. Warning 469 is the macros' derate over 2, which the
# constraints set on purpose.
SDC_CHECK = python3 scripts/check_view_sdc.py --top $(DESIGN) --allow 469 --sta $(STA_EXE)
STA_EXE ?= sta

define view_sdc_checks
	for mode in func shift; do for lib in $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB); do \
	  $(SDC_CHECK) $(1)/$(DESIGN)_$$mode.sdc --netlist $(1)/$(DESIGN).v --liberty $$lib $(MACRO_LIBS) || exit 1; \
	done; done
endef

check-view-sdc: $(addprefix $(VIEWS)/,$(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc)
	$(call view_sdc_checks,$(VIEWS))

check-eco-view-sdc: $$(addprefix $$(ECO)/views/,$(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc)
	$(call view_sdc_checks,$(ECO)/views)

# The check must fail on the project's own SDC, which sources sign-off's procedures and computes its
# reference pins, on a resolved SDC whose first reference pin names no register, and, read at the
# typical corner, on a resolved shift SDC whose first driving cell names the slow library.
check-view-sdc-selftest: $(addprefix $(VIEWS)/,$(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc)
	@mkdir -p $(BUILD)/view_checks
	if $(SDC_CHECK) $(SDC_FUNC) --netlist $(VIEWS)/$(DESIGN).v --liberty $(SLOW_LIB) $(MACRO_LIBS) \
	    > $(BUILD)/view_checks/sdc_source.log; then echo "the SDC check passed the project's SDC"; exit 1; fi
	grep -q "'source' is no constraint command" $(BUILD)/view_checks/sdc_source.log
	grep -q "'\[at_mean_arrival' is computed by the reader" $(BUILD)/view_checks/sdc_source.log
	sed -E '0,/-reference_pin \[get_pins \{[^}]*\}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
	  $(VIEWS)/$(DESIGN)_func.sdc > $(BUILD)/view_checks/bad_pin.sdc
	if $(SDC_CHECK) $(BUILD)/view_checks/bad_pin.sdc --netlist $(VIEWS)/$(DESIGN).v --liberty $(SLOW_LIB) $(MACRO_LIBS) \
	    > $(BUILD)/view_checks/sdc_pin.log; then echo "the SDC check passed a pin that the netlist lacks"; exit 1; fi
	grep -q "not found" $(BUILD)/view_checks/sdc_pin.log
	sed '0,/^set_driving_cell /s//set_driving_cell -library $(basename $(notdir $(SLOW_LIB))) /' \
	  $(VIEWS)/$(DESIGN)_shift.sdc > $(BUILD)/view_checks/slow_driver.sdc
	! cmp -s $(VIEWS)/$(DESIGN)_shift.sdc $(BUILD)/view_checks/slow_driver.sdc
	if $(SDC_CHECK) $(BUILD)/view_checks/slow_driver.sdc --netlist $(VIEWS)/$(DESIGN).v --liberty $(TYPICAL_LIB) $(MACRO_LIBS) \
	    > $(BUILD)/view_checks/sdc_library.log; then echo "the SDC check passed a driving cell of the slow library"; exit 1; fi
	grep -q "library '$(basename $(notdir $(SLOW_LIB)))' not found" $(BUILD)/view_checks/sdc_library.log
	@echo "the SDC check fails on the project's SDC, on a missing pin and on the slow library at typical as it should"

# SIGN-OFF REPORTS
# The hand-off's timing and IR-drop reports are sign-off's own, collected from a whole sign-off run
# of each revision (make signoff) into its views, so that no second timer can disagree with them.
# The collection fails if that run timed another layout or lacks a mode, a corner, a report or a rail.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORNERS := $(foreach lib,$(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB),$(lastword $(subst __, ,$(basename $(notdir $(lib))))))
HANDOFF_REPORTS = python3 scripts/handoff_reports.py --design $(DESIGN) --modes func shift --corners $(SIGNOFF_CORNERS)

handoff-reports: $(VIEWS)/$(DESIGN).v $$(if $$(filter $(DESIGN),$(GRADE)),$$(ECO)/views/$(DESIGN).v)
	$(HANDOFF_REPORTS) --signoff $(SIGNOFF_OUT)/$(GRADE) --views $(VIEWS)
	$(if $(filter $(DESIGN),$(GRADE)),$(HANDOFF_REPORTS) --signoff $(SIGNOFF_OUT)/$(DESIGN)_eco --views $(ECO)/views)

# The collection must fail on a copy of the base run without the fast corner's functional hold
# report, the ir check and the VDD analysis's total power, and on the base run against the ECO's views.
SELFTEST_REPORTS := $(BUILD)/view_checks/reports

handoff-reports-selftest: $(VIEWS)/$(DESIGN).v $$(ECO)/views/$(DESIGN).v
	python3 scripts/reports_break.py $(SIGNOFF_OUT)/$(DESIGN) $(SELFTEST_REPORTS)/signoff \
	  --drop-report timing/func/$(lastword $(SIGNOFF_CORNERS))/hold.rpt --drop-check ir --drop-line "Total power"
	if $(HANDOFF_REPORTS) --signoff $(SELFTEST_REPORTS)/signoff --views $(VIEWS) --out $(SELFTEST_REPORTS)/broken \
	    > $(SELFTEST_REPORTS)/broken.log; then echo "the report collection passed a broken run"; exit 1; fi
	grep -q "^FAIL no .*/timing/func/$(lastword $(SIGNOFF_CORNERS))/hold.rpt" $(SELFTEST_REPORTS)/broken.log
	grep -q "^FAIL the sign-off run has no ir check" $(SELFTEST_REPORTS)/broken.log
	grep -q "^FAIL .*VDD.log lacks Total power" $(SELFTEST_REPORTS)/broken.log
	grep -q "^REPORTS FAIL: 3 faults" $(SELFTEST_REPORTS)/broken.log
	if $(HANDOFF_REPORTS) --signoff $(SIGNOFF_OUT)/$(DESIGN) --views $(ECO)/views --out $(SELFTEST_REPORTS)/other \
	    > $(SELFTEST_REPORTS)/other.log; then echo "the report collection passed another layout's run"; exit 1; fi
	grep -q "^REPORTS FAIL: sign-off timed another layout" $(SELFTEST_REPORTS)/other.log
	@echo "the report collection fails on the broken run and on another layout's run as it should"
