# GRANULITE-TCR implementation flow

FLOW_DIR ?= build/flow
NUM_THREADS ?= 4
CORE_SIDE ?= 2280
STDCELL_LIBERTY ?= kit
export FLOW_DIR NUM_THREADS CORE_SIDE STDCELL_LIBERTY

OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc

.PHONY: synth floorplan pdn global_place scan_chains place cts global_route route_repair detail_route eco final gds check_floorplan check_modes

# Rerun a stage when the content of its inputs or settings changed since its last good run,
# because the build folder outlives checkouts and file dates say nothing across them.
# $(1) stage, $(2) output, $(3) inputs, $(4) command, $(5) settings
define stage
	@mkdir -p $(FLOW_DIR)
	@echo "settings $(5)" > $(FLOW_DIR)/$(1).sha.new
	@sha256sum $(3) >> $(FLOW_DIR)/$(1).sha.new
	@if [ -f $(2) ] && cmp -s $(FLOW_DIR)/$(1).sha.new $(FLOW_DIR)/$(1).sha; then \
		echo "flow: $(1) is up to date"; \
		rm $(FLOW_DIR)/$(1).sha.new; \
	else \
		rm -f $(FLOW_DIR)/$(1).sha $(2); \
		echo "flow: running $(1)"; \
		start=$$(date +%s); \
		$(4) && mv $(FLOW_DIR)/$(1).sha.new $(FLOW_DIR)/$(1).sha && \
		echo "flow: $(1) took $$(( $$(date +%s) - start )) s"; \
	fi
endef

synth:
	$(call stage,synth,$(FLOW_DIR)/synth.v,flow/common.tcl flow/synth.tcl design.json $(RTL_FILES),\
		yosys -q -c flow/synth.tcl -l $(FLOW_DIR)/synth.log)

floorplan: synth
	$(call stage,floorplan,$(FLOW_DIR)/floorplan.odb,flow/common.tcl flow/floorplan.tcl $(FLOW_DIR)/synth.v,\
		$(OPENROAD) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

pdn: floorplan
	$(call stage,pdn,$(FLOW_DIR)/pdn.odb,flow/common.tcl flow/pdn.tcl $(FLOW_DIR)/floorplan.odb,\
		$(OPENROAD) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

global_place: pdn
	$(call stage,global_place,$(FLOW_DIR)/global_place.odb,flow/common.tcl flow/one_corner.tcl flow/checks.tcl flow/global_place.tcl constraints/func.sdc $(FLOW_DIR)/pdn.odb,\
		$(OPENROAD) -log $(FLOW_DIR)/global_place.log flow/global_place.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

scan_chains: global_place
	$(call stage,scan_chains,$(FLOW_DIR)/scan_chains.odb,flow/common.tcl flow/scan_chains.tcl $(FLOW_DIR)/global_place.odb,\
		$(OPENROAD) -log $(FLOW_DIR)/scan_chains.log flow/scan_chains.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

place: scan_chains
	$(call stage,place,$(FLOW_DIR)/place.odb,flow/common.tcl flow/checks.tcl flow/macro_diodes.tcl flow/place.tcl $(SDC_FILES) $(FLOW_DIR)/scan_chains.odb,\
		$(OPENROAD) -log $(FLOW_DIR)/place.log flow/place.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

cts: place
	$(call stage,cts,$(FLOW_DIR)/cts.odb,flow/common.tcl flow/checks.tcl flow/one_corner.tcl flow/cts.tcl flow/cts_hold.tcl flow/shift_hold.tcl $(SDC_FILES) $(FLOW_DIR)/place.odb,\
		$(OPENROAD) -log $(FLOW_DIR)/cts.log flow/cts.tcl && \
		HOLD_CORNER=slow $(OPENROAD) -log $(FLOW_DIR)/cts_hold_slow.log flow/cts_hold.tcl && \
		HOLD_CORNER=fast $(OPENROAD) -log $(FLOW_DIR)/cts_hold_fast.log flow/cts_hold.tcl && \
		SHIFT_CORNER=slow $(OPENROAD) -log $(FLOW_DIR)/shift_hold_slow.log flow/shift_hold.tcl && \
		SHIFT_CORNER=fast $(OPENROAD) -log $(FLOW_DIR)/shift_hold_fast.log flow/shift_hold.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

global_route: cts
	$(call stage,global_route,$(FLOW_DIR)/global_route.odb,flow/common.tcl flow/checks.tcl flow/one_corner.tcl flow/macro_diodes.tcl flow/global_route.tcl $(SDC_FILES) $(FLOW_DIR)/cts.odb,\
		$(OPENROAD) -log $(FLOW_DIR)/global_route.log flow/global_route.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

route_repair: global_route
	$(call stage,route_repair,$(FLOW_DIR)/route_repair.odb,flow/common.tcl flow/checks.tcl flow/one_corner.tcl flow/route_repair.tcl $(SDC_FILES) $(FLOW_DIR)/global_route.odb,\
		REPAIR_STEP=design $(OPENROAD) -log $(FLOW_DIR)/route_repair_design.log flow/route_repair.tcl && \
		REPAIR_STEP=hold $(OPENROAD) -log $(FLOW_DIR)/route_repair_hold.log flow/route_repair.tcl && \
		REPAIR_STEP=shift $(OPENROAD) -log $(FLOW_DIR)/route_repair_shift.log flow/route_repair.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

# Detailed routing starts from global routing unless DETAIL_FROM=route_repair names the repair
# on global routes, whose full route after each repair detoured a clock trunk net to 0.80 pF
# in the release run of commit 2e3100c (slow hold -1.355 ns).
DETAIL_FROM ?= global_route
export DETAIL_FROM
detail_route: $(DETAIL_FROM)
	$(call stage,detail_route,$(FLOW_DIR)/detail_route.odb,flow/common.tcl flow/checks.tcl flow/detail_route.tcl $(FLOW_DIR)/$(DETAIL_FROM).odb,\
		$(OPENROAD) -log $(FLOW_DIR)/detail_route.log flow/detail_route.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY) from $(DETAIL_FROM))

# The ECO repairs setup and hold at the slow corner in its first two rounds, hold at the fast
# corner in the third, and then runs a slow and a fast round once more, each in modes func and
# shift, each routed incrementally and extracted again. Each round gives diodes to the nets over
# the antenna ratio. A slow round buffers far clock sinks, weak drivers, loaded macro outputs and
# wide fanouts after its repair, so that the next slow round repairs on their extracted wires.
# The last round is a fast one because the slow rounds' sizing moves fast-corner hold: eco-28,
# whose only fast round came first, ended at -0.048 ns of fast hold on two endpoints that it had
# passed. The second pair is there because the routes of the first left setup misses on a macro
# read path and a slew miss behind the fast round's diodes (release 1.3), which the same pair
# of rounds on release 1.3's database repaired (eco-39).
eco: detail_route
	$(call stage,eco,$(FLOW_DIR)/eco.odb,flow/common.tcl flow/checks.tcl flow/one_corner.tcl flow/macro_diodes.tcl flow/extract.tcl flow/eco.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_DIR)/detail_route.odb,\
		EXTRACT_STAGE=detail_route $(OPENROAD) -log $(FLOW_DIR)/extract_detail_route.log flow/extract.tcl && \
		ECO_CORNER=slow ECO_FROM=detail_route ECO_TO=eco_1 $(OPENROAD) -log $(FLOW_DIR)/eco_1.log flow/eco.tcl && \
		EXTRACT_STAGE=eco_1 $(OPENROAD) -log $(FLOW_DIR)/extract_eco_1.log flow/extract.tcl && \
		ECO_CORNER=slow ECO_FROM=eco_1 ECO_TO=eco_2 $(OPENROAD) -log $(FLOW_DIR)/eco_2.log flow/eco.tcl && \
		EXTRACT_STAGE=eco_2 $(OPENROAD) -log $(FLOW_DIR)/extract_eco_2.log flow/extract.tcl && \
		ECO_CORNER=fast ECO_FROM=eco_2 ECO_TO=eco_3 $(OPENROAD) -log $(FLOW_DIR)/eco_3.log flow/eco.tcl && \
		EXTRACT_STAGE=eco_3 $(OPENROAD) -log $(FLOW_DIR)/extract_eco_3.log flow/extract.tcl && \
		ECO_CORNER=slow ECO_FROM=eco_3 ECO_TO=eco_4 $(OPENROAD) -log $(FLOW_DIR)/eco_4.log flow/eco.tcl && \
		EXTRACT_STAGE=eco_4 $(OPENROAD) -log $(FLOW_DIR)/extract_eco_4.log flow/extract.tcl && \
		ECO_CORNER=fast ECO_FROM=eco_4 ECO_TO=eco $(OPENROAD) -log $(FLOW_DIR)/eco.log flow/eco.tcl && \
		EXTRACT_STAGE=eco $(OPENROAD) -log $(FLOW_DIR)/extract_eco.log flow/extract.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

# The final views come from the ECO stage. On route-27's routed database (run eco-28) its first
# version, a fast and a slow round, routed clean, took hold from -0.147 ns (fast, func) and
# -0.462 ns (slow, shift) to positive and antenna nets from 26 to 4, for slow setup at
# -1.372 ns against -1.324 ns.
# FINAL_FROM=detail_route takes them from detailed routing, as up to release 1.0.
FINAL_FROM ?= eco
export FINAL_FROM
final: $(FINAL_FROM)
	$(call stage,final,$(FLOW_DIR)/final.odb,flow/common.tcl flow/final.tcl $(FLOW_DIR)/$(FINAL_FROM).odb,\
		$(OPENROAD) -log $(FLOW_DIR)/final.log flow/final.tcl,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY) from $(FINAL_FROM))

# GDS: stream the routed DEF with the kit's cell layouts, add the bond pads and the seal ring,
# then metal fill
KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_SIDE = $(shell echo "$(CORE_SIDE) + 2 * (140 + 180 + 70)" | bc)
# The kit's Activ and GatPoly fill runs on a stand-in of the sealed layout (flow/front_fill.py),
# because on the flat chip it had not ended after half an hour. route-15, filled without it,
# had 30.96% Activ and 10.40% GatPoly against 35% and 15%.
# A gap fill of Metal2 to Metal5 follows the kit's metal fill (flow/metal_fill.py), because the
# kit's fixed grid left 800 um windows over the bank columns under 25% (route-21).
# Each pad gets the kit's bond pad PCell before the seal ring, 7 um off its outer pin strip and
# joined to it on TopMetal2 (Pad.fR), and the PCell's no-fill layers keep every fill pass out
# of it (flow/bond_pads.py). The check on the sealed layout fails on a pad without exit metal
# and a bond pad along its pin, on a stray opening and on an opening within Pad.dR of the seal
# ring. On release 1.2's DEF, bond pads that abutted the strip broke Pad.fR 83 times (bondpad-39).
gds: final
	$(call stage,gds,$(FLOW_DIR)/final.gds,flow/stream_gds.py flow/bond_pads.py flow/front_fill.py flow/metal_fill.py $(FLOW_DIR)/final.def,\
		klayout -b -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd out_file=$(FLOW_DIR)/stream.gds -rd top=granulite_chip > $(FLOW_DIR)/gds.log 2>&1 && \
		$(KLAYOUT_KIT) -r flow/bond_pads.py -rd step=place -rd input=$(FLOW_DIR)/stream.gds -rd output=$(FLOW_DIR)/bonded.gds -rd top=granulite_chip >> $(FLOW_DIR)/gds.log 2>&1 && \
		$(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd input=$(FLOW_DIR)/bonded.gds -rd output=$(FLOW_DIR)/sealed.gds >> $(FLOW_DIR)/gds.log 2>&1 && \
		klayout -b -r flow/bond_pads.py -rd step=check -rd input=$(FLOW_DIR)/sealed.gds -rd top=granulite_chip >> $(FLOW_DIR)/gds.log 2>&1 && \
		$(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(FLOW_DIR)/metal_fill.gds -rd no_activ $(FLOW_DIR)/sealed.gds >> $(FLOW_DIR)/gds.log 2>&1 && \
		klayout -b -r flow/front_fill.py -rd step=blockage -rd input=$(FLOW_DIR)/sealed.gds -rd output=$(FLOW_DIR)/front_blockage.gds -rd top=granulite_chip >> $(FLOW_DIR)/gds.log 2>&1 && \
		$(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/filler.py -rd output_file=$(FLOW_DIR)/front_fill.gds -rd no_metal -rd no_topmetal $(FLOW_DIR)/front_blockage.gds >> $(FLOW_DIR)/gds.log 2>&1 && \
		klayout -b -r flow/front_fill.py -rd step=merge -rd input=$(FLOW_DIR)/metal_fill.gds -rd fill=$(FLOW_DIR)/front_fill.gds -rd output=$(FLOW_DIR)/front_filled.gds -rd top=granulite_chip >> $(FLOW_DIR)/gds.log 2>&1 && \
		klayout -b -r flow/metal_fill.py -rd input=$(FLOW_DIR)/front_filled.gds -rd output=$(FLOW_DIR)/final.gds -rd top=granulite_chip >> $(FLOW_DIR)/gds.log 2>&1,core side $(CORE_SIDE) liberty $(STDCELL_LIBERTY))

check_floorplan: place
	$(OPENROAD) -log $(FLOW_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# check every mode's constraints and read its timing on a placed database
MODES := func shift mbist
CHECK_DB ?= $(FLOW_DIR)/global_place.odb
check_modes:
	@for mode in $(MODES); do \
		echo "flow: checking mode $$mode on $(CHECK_DB)"; \
		MODE=$$mode CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(FLOW_DIR)/check_$$mode.log scripts/check_mode.tcl || exit 1; \
	done
