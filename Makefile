SIGNOFF_CONFIG := signoff/vvc_alf.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all cases check-cases pin-table model-test bench coverage mutants early fourstate reset-sweep scan-shift ci \
	signoff check-final scan-shift-final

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

early: check-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_check.odb --out $(SIGNOFF_OUT)/early

# own checks
fourstate:
	scripts/fourstate.sh

reset-sweep:
	scripts/reset_sweep.sh

scan-shift: place
	scripts/scan_shift.sh $(FLOW_BUILD)/4_place.odb

# every landing
ci:
	scripts/ci.sh

# the integration notes' pin order table against the file that the floorplan reads
pin-table:
	python3 scripts/pin_table.py --check

# own checks on the routed database
check-final: final
	@mkdir -p $(FLOW_BUILD)/logs
	CHECK_ODB=$(FLOW_BUILD)/6_final.odb FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) \
		scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_final.log 2>&1 || true
	cat $(FLOW_BUILD)/logs/check_final.log
	grep -q '^FLOORPLAN PASS' $(FLOW_BUILD)/logs/check_final.log

scan-shift-final: final
	scripts/scan_shift.sh $(FLOW_BUILD)/6_final.odb

# the whole sign-off from a clean checkout: the flow to GDS and views, the command and the own checks.
# Every step runs, and the target fails if any of them failed.
signoff: gds $(FLOW_BUILD)/typical_libraries.tcl
	status=0; \
	$(MAKE) --no-print-directory write-views || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory scan-shift-final || status=1; \
	scripts/fourstate.sh || status=1; \
	scripts/reset_sweep.sh || status=1; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	exit $$status
