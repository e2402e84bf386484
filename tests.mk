# TESTS
# Function checks of the sign-off command, the reference model's own checks, and the
# flow through placement. `make ci` is the test command of the README.
.PHONY: ci ci-function ci-grade-function ci-eco-function ci-flows ci-flow-seg100 model-check model-check-selftest

SIGNOFF_JOBS ?= 8

model-check:
	python3 model/gen_cases.py --check
	python3 model/ccl_check.py --quick
	python3 model/search_check.py --quick

# The search check must fail when the end of a run leaves its anchor's field behind the root.
model-check-selftest:
	mkdir -p build/model
	if python3 model/search_check.py --quick --broken > build/model/search_check_broken.log; then \
	  echo "the search check passed anchors that are never written"; exit 1; fi
	grep "SEARCH CHECK FAIL" build/model/search_check_broken.log
	@echo "the search check fails on anchors that are never written as it should"

ci-function:
	signoff lock
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-function

# The 100 MHz grade builds the same RTL, so its bench runs at the grade's period, and coverage and
# mutants are the base's. Its flow runs beside the base's.
ci-grade-function:
	$(MAKE) --no-print-directory GRADE=seg100 build/seg100/design.json
	signoff run signoff/seg100.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-seg100

# The ECO revision's RTL and tests are patches to a copy of the sources; the copy is made, its cases
# are written by its own model, and its bench runs, so that a patch that no longer applies fails here.
ci-eco-function:
	$(MAKE) --no-print-directory build/eco/src/design.json
	signoff run signoff/seg_eco.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-eco

ci-flows:
	$(MAKE) --no-print-directory -j 2 ci-flow ci-flow-seg100

ci-flow-seg100:
	$(MAKE) --no-print-directory GRADE=seg100 ci-flow

ci: model-check model-check-selftest ci-function ci-grade-function ci-eco-function check-regs-unit check-regs-unit-selftest check-reset-crossings \
  check-reset-crossings-selftest benches benches-selftest ci-flows
