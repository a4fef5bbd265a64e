# ==============================================================================
# Makefile
# Build, check and sign-off targets of Faial-RAKE
# ==============================================================================

SHELL  := /bin/bash
LEVELS := rake_cluster faial_rake

export TMPDIR := /tmp

include flow/flow.mk
include flow/top.mk

# The top's partition views come from the partition's placed database
$(ABSTRACT_STAMPS)/abstract.inputs: $(CLUSTER_STAMPS)/detail_place.done

.PHONY: all test ci cases model-check bench mutants early floorplan-check signoff clean

all: cluster-all cluster-final top-all

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

cases:
	python3 model/generate_cases.py

model-check:
	python3 model/test_model.py
	python3 model/generate_cases.py --check

# ------------------------------------------------------------------------------
# Function: lock, design, bench and mutants at both levels
# ------------------------------------------------------------------------------

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants || exit 1; \
	done

# ------------------------------------------------------------------------------
# Test: what CI runs on every landing
# ------------------------------------------------------------------------------

early: cluster-early top-early

floorplan-check: cluster-check-floorplan cluster-check-floorplan-test top-check-floorplan top-check-floorplan-test

test ci: model-check mutants cluster-global-check early floorplan-check

clean:
	rm -rf build/*
