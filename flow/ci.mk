# Continuous integration and own checks

SIGNOFF := signoff run signoff/tarifa_sm.toml
CI_OUT := build/ci

.PHONY: ci ci-function ci-flow test-model cases gate fourstate bist-fault

# The README's test command
ci:
	$(MAKE) -j2 ci-function ci-flow

# Model, bench, coverage and mutants
ci-function: test-model assertions check-antenna-bad
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

test-model:
	python3 -m pytest -q model

# Regenerate the bench cases from the model
cases:
	python3 model/gen_cases.py

# Flow through placement, held to the constraints, floorplan and supplies
ci-flow: place
	$(MAKE) gate check-floorplan
	$(SIGNOFF) --early $(BUILD)/place/tarifa_sm.odb --out $(CI_OUT)/early

gate: place
	GATE_MODE=func $(OPENROAD) flow/gate.tcl
	GATE_MODE=shift $(OPENROAD) flow/gate.tcl

# Own checks on the RTL
fourstate:
	python3 scripts/run_fourstate.py

bist-fault:
	python3 scripts/run_bist_fault.py
