# ============================================================================
# Makefile : Vryburg-TNR build, test and sign-off targets
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/tnr.toml
THREADS ?= 8

.PHONY: all test model-test cases sim lint ci-early clean

all: place

# ----------------------------------------------------------------------------
# Model, cases and bench
# ----------------------------------------------------------------------------

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

sim:
	tb/run.sh $(or $(CASE),all)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  tb/models/*.v $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") --top-module tnr

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the globally placed database, as CI runs them.
ci-early: build/flow/global_place.odb
	signoff run $(CONFIG) --early build/flow/global_place.odb --out build/signoff/early

clean:
	rm -rf build/flow build/signoff

-include flow/flow.mk
-include flow/own_checks.mk
-include flow/pictures.mk
