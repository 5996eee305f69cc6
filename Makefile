# GRANULITE-TCR build

SIGNOFF_CONFIG := signoff/granulite.toml
SIGNOFF_THREADS ?= 8

.PHONY: all test cases check-model model signoff-early signoff ci-flow scan-shift reset-x mbist-gate current-density current-density-selftest antenna-layout antenna-layout-selftest exception-endpoints clock-report line-decoder-equiv line-encoder-equiv mutant-equiv clean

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
	$(MAKE) mbist-gate || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) top-layer || status=1; \
	$(MAKE) antenna-layout || status=1; \
	$(MAKE) current-density || status=1; \
	$(MAKE) handoff || status=1; \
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

# hold spi_cs_n low, as the tester does in the shift constraints
scan-shift:
	bash scripts/scan_shift.sh --spi-cs-n-low $(NETLIST) $(CHAINS)

reset-x:
	bash scripts/reset_x.sh $(NETLIST)

# memory BIST over the host SPI, clean and with one stuck bit planted
mbist-gate:
	bash scripts/mbist_gate.sh $(NETLIST)

# supply current density against the technology LEF, from the ir check's current tables
IR_DIR ?= build/signoff/full/ir
SUPPLY_DEF ?= $(FLOW_DIR)/final.def
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CURRENT_CHECK := python3 scripts/check_current.py --lef $(TECH_LEF)
CURRENT_CASES := tests/cases/current
CURRENT_LOGS := build/current_density

# The layout's antenna ratios with the macros' own metal and gates, by a stricter copy of the
# kit's antenna deck made in the build folder (scripts/antenna_layout.py).
ANTENNA_GDS ?= $(FLOW_DIR)/final.gds
ANTENNA_DIR ?= build/antenna_layout
ANTENNA_THREADS ?= 8
antenna-layout:
	python3 scripts/antenna_layout.py $(ANTENNA_GDS) granulite_chip $(ANTENNA_DIR)/chip $(ANTENNA_THREADS)

# The same check on three one-gate layouts written by tests/cases/antenna_layout/make_cases.py:
# a diode joined on Metal1 passes, no diode and a diode joined only through Metal3 fail.
antenna-layout-selftest:
	@mkdir -p $(ANTENNA_DIR)/cases
	@klayout -b -r tests/cases/antenna_layout/make_cases.py -rd out=$(ANTENNA_DIR)/cases
	@echo "antenna-layout-selftest: diode on Metal1, expecting a pass"
	@python3 scripts/antenna_layout.py $(ANTENNA_DIR)/cases/diode_m1.gds antenna_case $(ANTENNA_DIR)/diode_m1 2 > $(ANTENNA_DIR)/diode_m1.log 2>&1 || \
		{ cat $(ANTENNA_DIR)/diode_m1.log; echo "antenna-layout-selftest: FAIL, the diode case did not pass"; exit 1; }
	@tail -1 $(ANTENNA_DIR)/diode_m1.log
	@for case in no_diode diode_m3; do \
		echo "antenna-layout-selftest: $$case, expecting exit 1 with Ant.b_Metal2"; \
		python3 scripts/antenna_layout.py $(ANTENNA_DIR)/cases/$$case.gds antenna_case $(ANTENNA_DIR)/$$case 2 > $(ANTENNA_DIR)/$$case.log 2>&1; \
		status=$$?; tail -1 $(ANTENNA_DIR)/$$case.log; \
		[ $$status -eq 1 ] && grep -q "Ant.b_Metal2: 1 items" $(ANTENNA_DIR)/$$case.log || \
		{ cat $(ANTENNA_DIR)/$$case.log; echo "antenna-layout-selftest: FAIL, $$case gave exit $$status"; exit 1; }; \
	done
	@echo "antenna-layout-selftest: missing layout, expecting exit 2"
	@python3 scripts/antenna_layout.py $(ANTENNA_DIR)/cases/none.gds antenna_case $(ANTENNA_DIR)/none 2 > $(ANTENNA_DIR)/none.log 2>&1; \
		status=$$?; tail -1 $(ANTENNA_DIR)/none.log; \
		[ $$status -eq 2 ] || { cat $(ANTENNA_DIR)/none.log; echo "antenna-layout-selftest: FAIL, the missing layout gave exit $$status"; exit 1; }
	@echo "antenna-layout-selftest: passed"

# The pads' own supply pins carry current between the supply pads' feed points and the core
# ring; the DEF does not give them, so their widths come from the pad LEF.
PAD_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef
current-density:
	$(CURRENT_CHECK) --cell-lef $(PAD_LEF) --def $(SUPPLY_DEF) $(IR_DIR)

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
	@echo "current-density-selftest: a pad rail segment across two abutting pads' pins, expecting a pass"
	@$(CURRENT_CHECK) --cell-lef $(CURRENT_CASES)/pads.lef --def $(CURRENT_CASES)/pads.def $(CURRENT_CASES)/pads > $(CURRENT_LOGS)/pads.log 2>&1 || \
		{ cat $(CURRENT_LOGS)/pads.log; echo "current-density-selftest: FAIL, the pads case did not pass"; exit 1; }
	@tail -1 $(CURRENT_LOGS)/pads.log
	@echo "current-density-selftest: the same segment over a gap between the pads, expecting exit 1"
	@$(CURRENT_CHECK) --cell-lef $(CURRENT_CASES)/pads.lef --def $(CURRENT_CASES)/pads_gap.def $(CURRENT_CASES)/pads > $(CURRENT_LOGS)/pads_gap.log 2>&1; \
		status=$$?; tail -1 $(CURRENT_LOGS)/pads_gap.log; \
		[ $$status -eq 1 ] && grep -q "FAIL: 1 of 1 segments and vias over the limit, worst ratio 15.0000 on VDD Metal3" $(CURRENT_LOGS)/pads_gap.log || \
		{ cat $(CURRENT_LOGS)/pads_gap.log; echo "current-density-selftest: FAIL, the pads gap case gave exit $$status"; exit 1; }
	@echo "current-density-selftest: passed"

# line decoder against its version before the bit window restructure, from reset at its ports
EQUIV_BUILD ?= build/equiv
line-decoder-equiv:
	EQUIV_BUILD=$(EQUIV_BUILD) NUM_THREADS=$(NUM_THREADS) bash scripts/line_decoder_equiv.sh

# line encoder against its version before the field piece restructure, from reset at its ports
line-encoder-equiv:
	EQUIV_BUILD=$(EQUIV_BUILD) NUM_THREADS=$(NUM_THREADS) bash scripts/line_encoder_equiv.sh

# endpoints that each timing exception of each mode reaches, on a placed database
EXCEPTION_DB ?= $(if $(wildcard $(FLOW_DIR)/place.odb),$(FLOW_DIR)/place.odb,$(FLOW_DIR)/scan_chains.odb)
exception-endpoints:
	@for mode in $(MODES); do \
		MODE=$$mode CHECK_DB=$(EXCEPTION_DB) $(OPENROAD) -log $(FLOW_DIR)/exception_endpoints_$$mode.log scripts/exception_endpoints.tcl || exit 1; \
	done

# hand-off views for chip integration, rebuilt from the final database each time
HANDOFF_DIR ?= $(FLOW_DIR)/../handoff
HANDOFF_JOBS ?= 2
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_OPENROAD := openroad -exit -no_init -threads 1
HANDOFF_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)_$(corner).rpt))
HANDOFF_VIEWS := granulite_chip.gds granulite_chip.v granulite_chip_pg.v granulite_chip.lef \
	$(foreach mode,$(MODES),constraints/$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),lib/granulite_chip_$(corner).lib spef/granulite_chip_$(corner).spef) \
	$(HANDOFF_REPORTS)
export HANDOFF_DIR

.PHONY: handoff handoff-timing handoff-liberty handoff-manifest

handoff:
	@for view in final.odb final.gds final.v; do \
		[ -s $(FLOW_DIR)/$$view ] || { echo "handoff: FAIL, $(FLOW_DIR)/$$view is missing or empty"; exit 1; }; \
	done
	@start=$$(date +%s); \
	rm -f $(HANDOFF_DIR)/manifest.txt $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) && \
	rm -rf $(HANDOFF_DIR)_work && mkdir -p $(HANDOFF_DIR) $(HANDOFF_DIR)_work && \
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/granulite_chip.gds && \
	python3 scripts/handoff_constraints.py $(SIGNOFF_CONFIG) $(HANDOFF_DIR)/constraints && \
	$(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)_work/views.log flow/handoff_views.tcl > /dev/null && \
	grep "^handoff:" $(HANDOFF_DIR)_work/views.log && \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-timing && \
	$(MAKE) --no-print-directory handoff-liberty && \
	$(MAKE) --no-print-directory handoff-manifest && \
	echo "handoff: took $$(( $$(date +%s) - start )) s"

handoff-timing: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_REPORTS))

$(HANDOFF_DIR)/timing/%.rpt:
	@HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)_work/$*.log flow/handoff_timing.tcl > /dev/null; \
	status=$$?; grep "^handoff:" $(HANDOFF_DIR)_work/$*.log; exit $$status

handoff-manifest:
	bash scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_VIEWS)

# read each Liberty model back and check the arcs of the bidirectional and flash ports
handoff-liberty:
	@HANDOFF_CORNERS="$(HANDOFF_CORNERS)" sta -no_init -exit scripts/check_handoff_liberty.tcl > $(HANDOFF_DIR)_work/liberty.log 2>&1; \
	status=$$?; grep "^handoff check:" $(HANDOFF_DIR)_work/liberty.log; exit $$status


# clock insertion delay and skew over all sinks, one session for each sign-off mode, on the
# routed database with sign-off's extracted parasitics at one corner (CLOCK_CORNER slow or fast).
# CLOCK_PARASITICS=placement estimates them instead, for a tree database.
CLOCK_DB ?= $(FLOW_DIR)/final.odb
CLOCK_CORNER ?= slow
CLOCK_PARASITICS ?= build/signoff/full/parasitics/$(if $(filter fast,$(CLOCK_CORNER)),fast_1p32V_m40C,slow_1p08V_125C).spef
CLOCK_MODES = $(shell python3 -c 'import tomllib; print(" ".join(m["name"] + "=" + ",".join(m["sdc"]) for m in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["mode"]))')

clock-report:
	@mkdir -p $(FLOW_DIR)
	@for entry in $(CLOCK_MODES); do \
		mode=$${entry%%=*}; \
		echo "clock-report: mode $$mode, $(CLOCK_DB), $(CLOCK_PARASITICS)"; \
		CLOCK_MODE=$$mode CLOCK_SDC=$${entry#*=} CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
			$(OPENROAD) -log $(FLOW_DIR)/clock_report_$${mode}_$(CLOCK_CORNER).log scripts/clock_report.tcl > /dev/null || \
			{ tail -3 $(FLOW_DIR)/clock_report_$${mode}_$(CLOCK_CORNER).log; exit 1; }; \
		sed -n '/^clock_report: mode /,/^clock_report: mode .* done/p' $(FLOW_DIR)/clock_report_$${mode}_$(CLOCK_CORNER).log; \
	done

clean:
	rm -rf build/flow build/signoff build/handoff build/handoff_work build/mutant_equiv build/equiv

# no signal wire, via or port above Metal5 in the final database, the pads' own pins excepted
.PHONY: top-layer
TOP_LAYER_DB ?= $(FLOW_DIR)/final.odb
top-layer:
	CHECK_DB=$(TOP_LAYER_DB) openroad -python -exit -no_init -threads 1 scripts/check_top_layer.py

# formal equivalence of the surviving mutants 5, 14 and 92 with their context proofs; the
# killed mutants in tests/cases/mutants must give counterexamples on the same miters
MUTANT_BUILD ?= build/mutant_equiv

mutant-equiv:
	MUTANT_BUILD=$(MUTANT_BUILD) python3 scripts/mutant_equiv.py

