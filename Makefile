# GRANULITE-TCR build

SIGNOFF_CONFIG := signoff/granulite.toml
SIGNOFF_THREADS ?= 8

.PHONY: all test cases check-model model signoff-early signoff ci-flow scan-shift reset-x clean

all: gds

include flow/flow.mk

# regenerate the bench's expected data
cases:
	python3 model/make_cases.py

# reference model self-test
check-model:
	python3 model/test_model.py

# protocol models, outside CI
model:
	$(MAKE) -C models

# the test command of CI: model self-test, then the lock, design, bench, coverage and mutants checks
test: check-model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci

signoff-early: synth
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/synth.v -j $(SIGNOFF_THREADS) --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/full

# the flow part of CI: through global placement, then the mode, early and floorplan checks
ci-flow: scan_chains
	$(MAKE) check_modes CHECK_DB=$(FLOW_DIR)/scan_chains.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/scan_chains.odb -j $(NUM_THREADS) --out $(FLOW_DIR)/signoff_early
	PLACEMENT=global CHECK_DB=$(FLOW_DIR)/scan_chains.odb $(OPENROAD) -log $(FLOW_DIR)/check_floorplan_global.log scripts/check_floorplan.tcl
	@echo "flow: ci-flow passed"

# gate-level checks on the chip netlist
NETLIST ?= $(FLOW_DIR)/final.v
CHAINS ?= $(FLOW_DIR)/scan_chains.txt

scan-shift:
	bash scripts/scan_shift.sh $(NETLIST) $(CHAINS)

reset-x:
	bash scripts/reset_x.sh $(NETLIST)

clean:
	rm -rf build/flow build/signoff
