# GRANULITE-TCR build

SIGNOFF_CONFIG := signoff/granulite.toml
SIGNOFF_THREADS ?= 8

.PHONY: all test cases check-model model signoff-early signoff clean

all: place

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

# the test command of CI: model self-test, then the lock, design and bench checks
test: check-model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/ci

signoff-early: synth
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/synth.v -j $(SIGNOFF_THREADS) --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff
