# Protocol models

BUILD ?= ../build/models
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := render_pipeline tile_protocol
RENDER_FAULTS := 1 2 3
TILE_FAULTS := 1 2 3 4 5 6 7 8 9

# Expected first error of each seeded bug
render_pipeline_fault1 := read misses the latest earlier write to its word
render_pipeline_fault2 := read misses the latest earlier write to its word
render_pipeline_fault3 := read misses the latest earlier write to its word
tile_protocol_fault1 := invariant "chunk free or owned by exactly one chain" failed
tile_protocol_fault2 := commit frees a chunk the scanout is reading
tile_protocol_fault3 := scanout reads a freed chunk
tile_protocol_fault4 := tile rendered for a batch that did not mark it
tile_protocol_fault5 := batch applied out of order
tile_protocol_fault6 := row command range from another batch
tile_protocol_fault7 := liveness property "engine drains and returns every half" violated
tile_protocol_fault8 := pool empty at allocation
tile_protocol_fault9 := pool empty at allocation

DESIGN_PASSES := $(MODELS:%=$(BUILD)/%.pass)
FAULT_PASSES := $(RENDER_FAULTS:%=$(BUILD)/render_pipeline_fault%.pass) \
                $(TILE_FAULTS:%=$(BUILD)/tile_protocol_fault%.pass)

.PHONY: all designs faults clean

all: designs faults

designs: $(DESIGN_PASSES)

faults: $(FAULT_PASSES)

# Compile the verifier of $(BUILD)/NAME.m
define build_verifier
	$(RUMUR) --quiet --threads $(THREADS) --output $(basename $@).c $(basename $@).m
	$(CC) $(CFLAGS) -o $(basename $@) $(basename $@).c -lpthread
endef

# Run the verifier into NAME.log, failing on a time-out
define run_verifier
	@echo "$(notdir $(basename $@)): checking with $(THREADS) threads, limit $(TIME_LIMIT) s"
	@timeout $(TIME_LIMIT) $(basename $@) > $(basename $@).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$(notdir $(basename $@)): FAIL, verifier did not finish within $(TIME_LIMIT) s"; \
	  exit 1; \
	fi; \
	if ! grep -q "^State Space Explored:" $(basename $@).log; then \
	  echo "$(notdir $(basename $@)): FAIL, verifier stopped without a summary (status $$status)"; \
	  exit 1; \
	fi; \
	echo $$status > $(basename $@).status
endef

# Design runs must explore every state without an error
$(BUILD)/%.pass: %.m
	@mkdir -p $(BUILD)
	@rm -f $@
	cp $< $(basename $@).m
	$(build_verifier)
	$(run_verifier)
	@log=$(basename $@).log; \
	summary=$$(grep -E "states, .* rules fired" $$log | tr -s ' \t' ' '); \
	if [ "$$(cat $(basename $@).status)" -ne 0 ] || ! grep -q "No error found" $$log; then \
	  echo "$*: FAIL,$$summary"; \
	  sed -n '/following is the error trace/,/^Startstate/p' $$log | grep -vE "following|^Startstate|^\s*$$"; \
	  grep -E "^Rule|^End of the error trace" $$log | head -60; \
	  exit 1; \
	fi; \
	echo "$*: pass,$$summary" | tee $@

# Fault runs must stop on their own expected error
$(BUILD)/render_pipeline_fault%.pass: render_pipeline.m
	@mkdir -p $(BUILD)
	@rm -f $@
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $(basename $@).m
	@grep -q "^  FAULT: $*;" $(basename $@).m || { echo "render_pipeline_fault$*: FAIL, FAULT not set"; exit 1; }
	$(build_verifier)
	$(run_verifier)
	@$(check_fault)

# The MBIST wait is set so that the seeded bug is the only one
$(BUILD)/tile_protocol_fault%.pass: tile_protocol.m
	@mkdir -p $(BUILD)
	@rm -f $@
	sed -e 's/^  FAULT: 0;/  FAULT: $*;/' \
	    -e 's/^  MBIST_WAITS_FOR_SCANOUT: false;/  MBIST_WAITS_FOR_SCANOUT: true;/' $< > $(basename $@).m
	@grep -q "^  FAULT: $*;" $(basename $@).m || { echo "tile_protocol_fault$*: FAIL, FAULT not set"; exit 1; }
	@grep -q "^  MBIST_WAITS_FOR_SCANOUT: true;" $(basename $@).m || { echo "tile_protocol_fault$*: FAIL, MBIST wait not set"; exit 1; }
	$(build_verifier)
	$(run_verifier)
	@$(check_fault)

define check_fault
log=$(basename $@).log; \
name=$(notdir $(basename $@)); \
expected='$($(notdir $(basename $@)))'; \
if [ -z "$$expected" ]; then \
  echo "$$name: FAIL, no expected error listed"; \
  exit 1; \
fi; \
if [ "$$(cat $(basename $@).status)" -eq 0 ] || grep -q "No error found" $$log; then \
  echo "$$name: FAIL, the seeded bug was not found"; \
  exit 1; \
fi; \
if ! grep -qF "$$expected" $$log; then \
  echo "$$name: FAIL, stopped on another error:"; \
  sed -n '/following is the error trace/,/^Startstate/p' $$log | grep -vE "following|^Startstate|^\s*$$"; \
  exit 1; \
fi; \
echo "$$name: failed as expected ($$expected)" | tee $@
endef

clean:
	rm -rf $(BUILD)
