# GRANULITE-TCR implementation flow

FLOW_DIR ?= build/flow
NUM_THREADS ?= 6
export FLOW_DIR NUM_THREADS

.PHONY: synth floorplan place check_floorplan

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/synth.v: flow/synth.tcl design.json
	mkdir -p $(FLOW_DIR)
	yosys -c flow/synth.tcl -l $(FLOW_DIR)/synth.log

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/pdn.tcl
	openroad -exit -threads $(NUM_THREADS) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/floorplan.odb flow/place.tcl constraints/func.sdc
	openroad -exit -threads $(NUM_THREADS) -log $(FLOW_DIR)/place.log flow/place.tcl

check_floorplan: $(FLOW_DIR)/place.odb
	openroad -exit -threads $(NUM_THREADS) scripts/check_floorplan.tcl
