# GRANULITE-TCR build

SIGNOFF_CONFIG := signoff/granulite.toml
SIGNOFF_THREADS ?= 8

.PHONY: all test cases check-model model signoff-early signoff ci-flow scan-shift reset-x current-density current-density-selftest mutant-equiv clean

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

# the whole sign-off: rebuild to GDS, run the command with its figures recorded, then the
# project's own gate-level and grid scripts, which run even when the command fails
SIGNOFF_FLAGS ?= --record
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/full || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) current-density || status=1; \
	exit $$status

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

# supply current density against the technology LEF, from the ir check's current tables
IR_DIR ?= build/signoff/full/ir
SUPPLY_DEF ?= $(FLOW_DIR)/final.def
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_CHECK := python3 scripts/check_current.py --lef $(TECH_LEF)
CURRENT_CASES := tests/cases/current
CURRENT_LOGS := build/current_density

current-density:
	$(CURRENT_CHECK) --def $(SUPPLY_DEF) $(IR_DIR)

# The cases in tests/cases/current are written by hand for this target, not by the model.
# The good case must pass too, so that a check that fails on everything is caught.
current-density-selftest:
	@mkdir -p $(CURRENT_LOGS)
	@echo "current-density-selftest: good case, expecting a pass"
	@$(CURRENT_CHECK) --def $(CURRENT_CASES)/grid.def $(CURRENT_CASES)/good > $(CURRENT_LOGS)/good.log 2>&1 || \
		{ cat $(CURRENT_LOGS)/good.log; echo "current-density-selftest: FAIL, the good case did not pass"; exit 1; }
	@tail -1 $(CURRENT_LOGS)/good.log
	@echo "current-density-selftest: Metal1 segment over its limit, expecting exit 1"
	@$(CURRENT_CHECK) --def $(CURRENT_CASES)/grid.def $(CURRENT_CASES)/over > $(CURRENT_LOGS)/over.log 2>&1; \
		status=$$?; tail -1 $(CURRENT_LOGS)/over.log; \
		[ $$status -eq 1 ] && grep -q "FAIL: 1 of 4 segments and vias over the limit, worst ratio 1.1364 on VDD Metal1" $(CURRENT_LOGS)/over.log || \
		{ cat $(CURRENT_LOGS)/over.log; echo "current-density-selftest: FAIL, the over case gave exit $$status"; exit 1; }
	@echo "current-density-selftest: malformed line, expecting exit 2"
	@$(CURRENT_CHECK) --def $(CURRENT_CASES)/grid.def $(CURRENT_CASES)/malformed > $(CURRENT_LOGS)/malformed.log 2>&1; \
		status=$$?; tail -2 $(CURRENT_LOGS)/malformed.log; \
		[ $$status -eq 2 ] && grep -q "VSS.current.csv:4: 6 fields against 7" $(CURRENT_LOGS)/malformed.log || \
		{ cat $(CURRENT_LOGS)/malformed.log; echo "current-density-selftest: FAIL, the malformed case gave exit $$status"; exit 1; }
	@echo "current-density-selftest: missing folder, expecting exit 2"
	@$(CURRENT_CHECK) --def $(CURRENT_CASES)/grid.def $(CURRENT_CASES)/none > $(CURRENT_LOGS)/none.log 2>&1; \
		status=$$?; tail -2 $(CURRENT_LOGS)/none.log; \
		[ $$status -eq 2 ] || { cat $(CURRENT_LOGS)/none.log; echo "current-density-selftest: FAIL, the missing folder gave exit $$status"; exit 1; }
	@echo "current-density-selftest: passed"

# formal equivalence of the surviving mutants 5, 14 and 93 with their context proofs; the
# killed mutants in tests/cases/mutants must give counterexamples on the same miters
MUTANT_BUILD ?= build/mutant_equiv

mutant-equiv:
	MUTANT_BUILD=$(MUTANT_BUILD) python3 scripts/mutant_equiv.py

clean:
	rm -rf build/flow build/signoff build/mutant_equiv
