SIGNOFF_CONFIG := signoff/vvc_alf.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all cases check-cases model-test bench coverage mutants early fourstate scan-shift ci signoff

all: place-timing

include flow/flow.mk
include flow/route.mk

# reference model and bench cases
cases:
	python3 tests/gen_cases.py

check-cases:
	python3 tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

model-test:
	python3 model/test_model.py

# sign-off command, one output folder per partial run
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_place.odb --out $(SIGNOFF_OUT)/early

# own checks
fourstate:
	scripts/fourstate.sh

scan-shift: place
	scripts/scan_shift.sh $(FLOW_BUILD)/4_place.odb

# every landing
ci:
	scripts/ci.sh
