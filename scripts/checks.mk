# SCAN SHIFT AND FOUR-STATE RESET CHECKS
# Included by the Makefile after BUILD is set.
.PHONY: check-scan-shift check-scan-shift-selftest check-xprop check-xprop-selftest

CHECKS := build/dft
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
