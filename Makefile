# ==============================================================================
# Makefile
# Build, check and sign-off targets of Faial-RAKE
# ==============================================================================

SHELL  := /bin/bash
LEVELS := rake_cluster faial_rake

export TMPDIR := /tmp

# CI builds the partition only to placement, so that the top reads views of
# the placed partition there
ifneq ($(filter test ci,$(MAKECMDGOALS)),)
ABSTRACT_STAGE ?= 3_place
endif

include flow/flow.mk
include flow/top.mk

# The top's partition views come from the partition's routed database, or
# from its placed one in CI
ifeq ($(ABSTRACT_STAGE),3_place)
$(ABSTRACT_STAMPS)/abstract.inputs: $(CLUSTER_STAMPS)/detail_place.done
else
$(ABSTRACT_STAMPS)/abstract.inputs: $(CLUSTER_STAMPS)/final.done
endif

.PHONY: all test ci cases model-check bench mutants early floorplan-check own-check-tests signoff clean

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
# Function: lock, design, bench, coverage and mutants at both levels
# ------------------------------------------------------------------------------

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants || exit 1; \
	done

# ------------------------------------------------------------------------------
# Test: what CI runs on every landing
# ------------------------------------------------------------------------------

early: cluster-early top-early

floorplan-check: cluster-check-floorplan cluster-check-floorplan-test top-check-floorplan top-check-floorplan-test

own-check-tests: reset-four-state reset-four-state-test tm2-spacing-test

test ci: model-check mutants cluster-global-check early floorplan-check own-check-tests

clean:
	rm -rf build/*

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

RESET_WORK      := build/reset
RESET_TOP       ?= $(TOP_RESULTS)/6_final.v
RESET_PARTITION ?= $(CLUSTER_RESULTS)/6_final.v

.PHONY: reset-four-state reset-four-state-netlist reset-four-state-test reset-four-state-netlist-test

reset-four-state:
	python3 scripts/reset_four_state.py rtl --work $(RESET_WORK)/rtl

reset-four-state-netlist:
	python3 scripts/reset_four_state.py netlist --top $(RESET_TOP) --partition $(RESET_PARTITION) --work $(RESET_WORK)/netlist

# The check must fail on an RTL copy whose fec_valid register has no reset,
# and on a partition netlist whose first sum flop has its reset tied off
reset-four-state-test:
	rm -rf $(RESET_WORK)/broken
	mkdir -p $(RESET_WORK)/broken
	cp -r rtl designs $(RESET_WORK)/broken/
	sed -i "/fec_valid <= '0;/d" $(RESET_WORK)/broken/rtl/rake_dfe.sv
	! cmp -s rtl/rake_dfe.sv $(RESET_WORK)/broken/rtl/rake_dfe.sv
	@if python3 scripts/reset_four_state.py rtl --root $(RESET_WORK)/broken --work $(RESET_WORK)/broken/run > $(RESET_WORK)/broken.log 2>&1; then \
	  echo "reset_four_state passed the broken copy"; exit 1; \
	fi
	@grep -q '^FAIL   fec_valid ' $(RESET_WORK)/broken.log
	@grep -q '^reset_four_state FAIL rtl, reset_cycles 4 16' $(RESET_WORK)/broken.log
	@echo "reset_four_state failed the broken copy as it should"

reset-four-state-netlist-test:
	rm -rf $(RESET_WORK)/broken_netlist
	mkdir -p $(RESET_WORK)/broken_netlist
	sed "/u_sum\/sum_slot0\[0\]/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(RESET_PARTITION) > $(RESET_WORK)/broken_netlist/rake_cluster.v
	test "$$(grep -c "RESET_B(1'b1)" $(RESET_WORK)/broken_netlist/rake_cluster.v)" = 1
	@if python3 scripts/reset_four_state.py netlist --top $(RESET_TOP) --partition $(RESET_WORK)/broken_netlist/rake_cluster.v --work $(RESET_WORK)/broken_netlist/run > $(RESET_WORK)/broken_netlist.log 2>&1; then \
	  echo "reset_four_state passed the broken partition netlist"; exit 1; \
	fi
	@grep -q '^FAIL   u_cluster0.sum_slot0 ' $(RESET_WORK)/broken_netlist.log
	@grep -q '^reset_four_state FAIL netlist, reset_cycles 4 16' $(RESET_WORK)/broken_netlist.log
	@echo "reset_four_state failed the broken partition netlist as it should"

# ------------------------------------------------------------------------------
# TopMetal2 spacing and supply current density
# ------------------------------------------------------------------------------

LAYOUT_WORK    := build/layout
LAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
TM2_GDS        ?= $(TOP_RESULTS)/6_final.gds
TM2_TOP        ?= faial_rake
TM2_OPTIONS    ?= --require-topmetal2
DENSITY_RUN    ?= build/signoff/faial_rake
DENSITY_BASE   := build/signoff/rake_cluster
DENSITY_FACTOR := 10

.PHONY: tm2-spacing tm2-spacing-test current-density current-density-test

tm2-spacing:
	$(LAYOUT_PYTHON) scripts/tm2_spacing.py --gds $(TM2_GDS) --top-cell $(TM2_TOP) $(TM2_OPTIONS)

# The check must flag the 6 um line 4 um from its neighbour and nothing else
tm2-spacing-test:
	mkdir -p $(LAYOUT_WORK)
	$(LAYOUT_PYTHON) scripts/break_tm2_spacing.py --gds $(LAYOUT_WORK)/tm2_spacing_bad.gds
	@if $(LAYOUT_PYTHON) scripts/tm2_spacing.py --gds $(LAYOUT_WORK)/tm2_spacing_bad.gds \
	  > $(LAYOUT_WORK)/tm2_spacing_bad.log; then \
	  echo "tm2_spacing passed the bad layout"; exit 1; \
	fi
	@grep -q '^FAIL tm2_spacing 1 violations' $(LAYOUT_WORK)/tm2_spacing_bad.log
	@grep -q '^violation at (0.000, 206.000) to (60.000, 210.000) um, space 4.000 um' \
	  $(LAYOUT_WORK)/tm2_spacing_bad.log
	@test $$(grep -c '^violation' $(LAYOUT_WORK)/tm2_spacing_bad.log) -eq 1
	@echo "tm2_spacing failed the bad layout as it should"

current-density:
	mkdir -p $(LAYOUT_WORK)
	openroad -python -no_splash -exit scripts/current_density.py --run $(DENSITY_RUN) \
	  --table $(LAYOUT_WORK)/$(notdir $(DENSITY_RUN))_density.csv

# The check must fail on the partition's currents scaled tenfold
current-density-test:
	rm -rf $(LAYOUT_WORK)/density_bad
	python3 scripts/break_current_density.py --ir $(DENSITY_BASE)/ir \
	  --out $(LAYOUT_WORK)/density_bad --factor $(DENSITY_FACTOR)
	@if openroad -python -no_splash -exit scripts/current_density.py --run $(DENSITY_BASE) \
	  --ir $(LAYOUT_WORK)/density_bad > $(LAYOUT_WORK)/density_bad.log 2>&1; then \
	  echo "current_density passed the scaled currents"; exit 1; \
	fi
	@grep -q '^FAIL current_density .* [1-9][0-9]* items over the limit, 0 resistors unmatched' \
	  $(LAYOUT_WORK)/density_bad.log
	@grep -q '^over ' $(LAYOUT_WORK)/density_bad.log
	@echo "current_density failed the scaled currents as it should"
