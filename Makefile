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
include flow/handoff.mk
include flow/drc_extra.mk
include flow/antenna.mk

# The top's partition views come from the partition's routed database, or
# from its placed one in CI
ifeq ($(ABSTRACT_STAGE),3_place)
$(ABSTRACT_STAMPS)/abstract.inputs: $(CLUSTER_STAMPS)/detail_place.done
else
$(ABSTRACT_STAMPS)/parasitics.inputs: $(CLUSTER_STAMPS)/final.done
endif

.PHONY: all test ci cases model-check bench mutants early floorplan-check own-check-tests signoff clean

all: cluster-all cluster-final top-all top-eco top-final-image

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

FUNCTION_CHECKS_rake_cluster := lock,design,bench,coverage,mutants
FUNCTION_CHECKS_faial_rake   := lock,design,bench,coverage,mutants,faults

mutants:
	set -e; $(foreach level,$(LEVELS),signoff run signoff/$(level).toml --only $(FUNCTION_CHECKS_$(level));)

# ------------------------------------------------------------------------------
# Test: what CI runs on every landing
# ------------------------------------------------------------------------------

early: cluster-early top-early

floorplan-check: cluster-check-floorplan cluster-check-floorplan-test top-check-floorplan top-check-floorplan-test

own-check-tests: reset-four-state reset-four-state-test tm2-spacing-test antenna-strict-test macro-edge-drc-test

test ci: model-check mutants cluster-global-check early floorplan-check own-check-tests

clean:
	rm -rf build/*

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

RESET_WORK      := build/reset
RESET_TOP       ?= $(TOP_RECORD_RESULTS)/6_final.v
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
# Macro edges
# ------------------------------------------------------------------------------

# Sign-off's decks take the kit's memories as black boxes, so nothing there
# checks a memory's own drawn layers against what lies next to it. These
# targets run the kit's main and maximal decks on a band about every memory
# edge, cut from each level's final GDS.
MACRO_EDGE_WORK := build/macro_edges
MACRO_EDGE_JOBS := 8
MACRO_EDGE_GDS  = rake_cluster=$(CLUSTER_RESULTS)/6_final.gds faial_rake=$(TOP_RECORD_RESULTS)/6_final.gds
BANK_GAP        := $(shell sed -n 's/^export FLOORPLAN_BANK_GAP *= *//p' flow/rake_cluster/config.mk)

.PHONY: macro-edge-drc macro-edge-drc-test

macro-edge-drc:
	@failed=""; for entry in $(MACRO_EDGE_GDS); do \
	  level=$${entry%%=*}; \
	  $(LAYOUT_PYTHON) scripts/macro_edge_drc.py $${entry#*=} --level $$level --out $(MACRO_EDGE_WORK)/$$level \
	    --jobs $(MACRO_EDGE_JOBS) | tee $(MACRO_EDGE_WORK)_$$level.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "macro-edge-drc: failed:$$failed"; exit 1; fi

# Two banks edge to edge must break NW.b and M2.b, as the partition's first
# floorplan did, and two banks at the floorplan's gap must pass
macro-edge-drc-test:
	mkdir -p $(MACRO_EDGE_WORK)/test
	$(LAYOUT_PYTHON) scripts/bank_pair.py $(MACRO_EDGE_WORK)/test/abutted.gds --gap 0
	$(LAYOUT_PYTHON) scripts/bank_pair.py $(MACRO_EDGE_WORK)/test/spaced.gds --gap $(BANK_GAP)
	@$(LAYOUT_PYTHON) scripts/macro_edge_drc.py $(MACRO_EDGE_WORK)/test/abutted.gds --level abutted \
	  --out $(MACRO_EDGE_WORK)/test/abutted --jobs 2 > $(MACRO_EDGE_WORK)/test/abutted.log 2>&1 & abutted=$$!; \
	$(LAYOUT_PYTHON) scripts/macro_edge_drc.py $(MACRO_EDGE_WORK)/test/spaced.gds --level spaced \
	  --out $(MACRO_EDGE_WORK)/test/spaced --jobs 2 > $(MACRO_EDGE_WORK)/test/spaced.log 2>&1; spaced=$$?; \
	wait $$abutted; abutted=$$?; \
	cat $(MACRO_EDGE_WORK)/test/abutted.log $(MACRO_EDGE_WORK)/test/spaced.log; \
	if [ $$abutted -ne 1 ]; then echo "macro_edge_drc exited with $$abutted on abutted banks"; exit 1; fi; \
	if [ $$spaced -ne 0 ]; then echo "macro_edge_drc exited with $$spaced on banks $(BANK_GAP) um apart"; exit 1; fi
	@grep -q '^FAIL macro_edge_drc abutted main NW.b: 4 markers, at (0.390, 136.970); (285.940, 136.970)' \
	  $(MACRO_EDGE_WORK)/test/abutted.log
	@grep -q '^FAIL macro_edge_drc abutted main M2.b: ' $(MACRO_EDGE_WORK)/test/abutted.log
	@grep -q '^macro_edge_drc PASS: spaced both decks' $(MACRO_EDGE_WORK)/test/spaced.log
	@echo "macro_edge_drc failed the abutted banks and passed the spaced ones as it should"

# ------------------------------------------------------------------------------
# TopMetal2 spacing and supply current density
# ------------------------------------------------------------------------------

LAYOUT_WORK    := build/layout
LAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
TM2_GDS        ?= $(TOP_RECORD_RESULTS)/6_final.gds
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

# ------------------------------------------------------------------------------
# Supply feed points and summed IR drop
# ------------------------------------------------------------------------------

# Sign-off feeds each level at the points that signoff/LEVEL.sources.toml
# lists, which power-sources writes from both databases of record
POWER_WORK            := build/power
SOURCES_TOP_ODB       ?= $(TOP_RECORD_RESULTS)/6_final.odb
SOURCES_PARTITION_ODB ?= $(CLUSTER_RESULTS)/6_final.odb

POWER_SOURCES = openroad -python -no_splash -threads 1 -exit scripts/power_sources.py \
  --top-odb $(SOURCES_TOP_ODB) --partition-odb $(SOURCES_PARTITION_ODB)

.PHONY: power-sources power-sources-check power-sources-check-test ir-sum ir-sum-test

power-sources:
	$(POWER_SOURCES) --out signoff

power-sources-check:
	rm -rf $(POWER_WORK)/sources
	$(POWER_SOURCES) --out $(POWER_WORK)/sources --committed signoff

# The check must fail on committed files with the top's missing and the
# partition's first VSS point left out
POWER_STALE = $(POWER_WORK)/stale

power-sources-check-test:
	rm -rf $(POWER_STALE)
	mkdir -p $(POWER_STALE)/committed
	cp signoff/rake_cluster.sources.toml $(POWER_STALE)/committed/
	sed -i '/^sources.VSS = \[$$/{n;d}' $(POWER_STALE)/committed/rake_cluster.sources.toml
	! cmp -s signoff/rake_cluster.sources.toml $(POWER_STALE)/committed/rake_cluster.sources.toml
	@if $(POWER_SOURCES) --out $(POWER_STALE)/run --committed $(POWER_STALE)/committed > $(POWER_STALE).log 2>&1; then \
	  echo "power_sources passed stale feed points"; exit 1; \
	fi
	@grep -q '^FAIL power_sources faial_rake: .*/faial_rake.sources.toml is missing' $(POWER_STALE).log
	@grep -q '^FAIL power_sources rake_cluster: .* differs from the database from line [0-9]*' \
	  $(POWER_STALE).log
	@echo "power_sources failed the stale feed points as it should"

# The top's drop at the partition's feed points plus the partition's own
# worst drop, per rail, against 3% of 1.2 V
IR_SUM_TOP       ?= $(TOP_SIGNOFF)
IR_SUM_PARTITION ?= build/signoff/rake_cluster

IR_SUM = openroad -python -no_splash -threads 1 -exit scripts/ir_sum.py \
  --top-sources signoff/faial_rake.sources.toml --partition-sources signoff/rake_cluster.sources.toml

ir-sum:
	mkdir -p $(POWER_WORK)
	$(IR_SUM) --top-run $(IR_SUM_TOP) --partition-run $(IR_SUM_PARTITION) | tee $(POWER_WORK)/ir_sum.rpt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on the partition's VDD drops scaled twentyfold, on a
# top run without its VSS currents, and on a VSS feed point moved off its via
IR_SUM_BROKEN = $(POWER_WORK)/ir_sum_broken

ir-sum-test:
	rm -rf $(IR_SUM_BROKEN)
	mkdir -p $(IR_SUM_BROKEN)/top
	python3 scripts/break_ir_sum.py --ir $(IR_SUM_PARTITION)/ir --out $(IR_SUM_BROKEN)/partition/ir \
	  --scale VDD --factor 20
	python3 scripts/break_ir_sum.py --ir $(IR_SUM_TOP)/ir --out $(IR_SUM_BROKEN)/top/ir --leave-out VSS.current.csv
	ln -s $(abspath $(IR_SUM_TOP)/layout) $(IR_SUM_BROKEN)/top/layout
	@if $(IR_SUM) --top-run $(IR_SUM_BROKEN)/top --partition-run $(IR_SUM_BROKEN)/partition \
	  > $(IR_SUM_BROKEN).log 2>&1; then \
	  echo "ir_sum passed scaled drops and missing currents"; exit 1; \
	fi
	@grep -q '^FAIL ir_sum VDD [0-9.]* mV, [0-9.]*% of 1.2 V, limit 3% (36.0 mV)' $(IR_SUM_BROKEN).log
	@grep -q '^FAIL ir_sum VSS .*/VSS.current.csv not found' $(IR_SUM_BROKEN).log
	@grep -q '^FAIL ir_sum 0 of 2 rails' $(IR_SUM_BROKEN).log
	sed '/^sources.VSS = \[$$/{n;s/.*/  ["TopMetal1", 1.000, 1.000],/}' signoff/rake_cluster.sources.toml \
	  > $(IR_SUM_BROKEN)/rake_cluster.sources.toml
	@if $(IR_SUM) --top-run $(IR_SUM_TOP) --partition-run $(IR_SUM_PARTITION) \
	  --partition-sources $(IR_SUM_BROKEN)/rake_cluster.sources.toml > $(IR_SUM_BROKEN)_point.log 2>&1; then \
	  echo "ir_sum passed a feed point with no via"; exit 1; \
	fi
	@grep -q '^unmatched VSS feed point u_cluster0 (11.080, 12.340) ' $(IR_SUM_BROKEN)_point.log
	@grep -q '^FAIL ir_sum VSS 4 feed points unmatched' $(IR_SUM_BROKEN)_point.log
	@grep -q '^PASS ir_sum VDD ' $(IR_SUM_BROKEN)_point.log
	@echo "ir_sum failed the scaled drops, the missing currents and the moved point as it should"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_WORK  := $(FLOW_ROOT)/build/scan
SCAN_SHIFT := python3 $(FLOW_ROOT)/scripts/scan_shift.py

.PHONY: cluster-scan-shift top-scan-shift top-scan-shift-place scan-shift scan-shift-test

cluster-scan-shift: $(CLUSTER_STAMPS)/final.done
	$(SCAN_SHIFT) check $(CLUSTER_RESULTS)/6_final.v --work $(SCAN_WORK)/rake_cluster

top-scan-shift: $(TOP_RECORD_DONE) $(CLUSTER_STAMPS)/final.done
	$(SCAN_SHIFT) check $(TOP_RECORD_RESULTS)/6_final.v $(CLUSTER_RESULTS)/6_final.v --work $(SCAN_WORK)/faial_rake

# The placed top with the routed partition, until the top is routed
top-scan-shift-place: $(TOP_STAMPS)/detail_place.done $(CLUSTER_STAMPS)/final.done
	mkdir -p $(SCAN_WORK)
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_verilog $(SCAN_WORK)/faial_rake_place.v" \
	  | openroad -no_init -no_splash -threads 1 -exit
	$(SCAN_SHIFT) check $(SCAN_WORK)/faial_rake_place.v $(CLUSTER_RESULTS)/6_final.v --work $(SCAN_WORK)/faial_rake_place

scan-shift: cluster-scan-shift top-scan-shift

# The check must fail on copies of the partition with a chain rerouted past
# 49 flops, a chain's scan data tied low, one flop's scan enable tied low and
# a spare flop's clock on the design's clock
scan-shift-test: $(CLUSTER_STAMPS)/final.done
	rm -rf $(SCAN_WORK)/broken
	for fault in reroute tie enable spare; do \
	  $(SCAN_SHIFT) break $(CLUSTER_RESULTS)/6_final.v --fault $$fault --out $(SCAN_WORK)/broken/$$fault.v || exit 1; \
	  if $(SCAN_SHIFT) check $(SCAN_WORK)/broken/$$fault.v --work $(SCAN_WORK)/broken/$$fault > $(SCAN_WORK)/broken/$$fault.log; then \
	    cat $(SCAN_WORK)/broken/$$fault.log; echo "scan_shift passed the $$fault copy"; exit 1; \
	  fi; \
	  cat $(SCAN_WORK)/broken/$$fault.log; \
	done
	@grep -q '^FAIL coverage .* 49 on no chain' $(SCAN_WORK)/broken/reroute.log
	@grep -q '^FAIL chain 0 .*reaches the constant' $(SCAN_WORK)/broken/tie.log
	@grep -q '^PASS coverage' $(SCAN_WORK)/broken/enable.log
	@grep -q '^FAIL chain 1 .*mismatches' $(SCAN_WORK)/broken/enable.log
	@grep -q '^FAIL coverage .* 1 on no chain, first spare_r0_c0_flop, 15 spare flops apart' $(SCAN_WORK)/broken/spare.log
	@echo "scan_shift failed the broken copies as it should"

# ------------------------------------------------------------------------------
# Flat timing and clock trees
# ------------------------------------------------------------------------------

# The partition alone unless FLAT_TOP_NETLIST names the top's netlist. The
# top's parasitics may be left out only with FLAT_DRY_RUN=1.
FLAT_WORK              := build/flat
FLAT_PARTITION_SIGNOFF ?= build/signoff/rake_cluster
FLAT_TOP_NETLIST       ?=
FLAT_TOP_PARASITICS    ?=
FLAT_DRY_RUN           ?= 0

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_DRY_RUN=$(FLAT_DRY_RUN) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_SIGNOFF)/layout/final.v \
  FLAT_PARTITION_PARASITICS=$(FLAT_PARTITION_SIGNOFF)/parasitics \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS)

FLAT_STA = sta -no_splash -threads 4 -exit scripts/flat_timing.tcl

# One session for each mode and corner. All of them run, and the target
# fails afterwards if any failed.
flat_sessions = @mkdir -p $(FLAT_WORK)/logs; failed=0; \
  for mode in func shift; do for corner in slow typ fast; do \
    log=$(FLAT_WORK)/logs/$(2)_$${mode}_$${corner}.log; \
    $(FLAT_ENV) $(3) FLAT_CHECKS="$(1)" FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) > $$log 2>&1 || failed=1; \
    grep -h -E '^(FIGURE|PASS|FAIL|N/A|FLAT|Error)' $$log || tail -5 $$log; \
  done; done; exit $$failed

.PHONY: flat-timing clock-figures flat-dry-run flat-test

flat-timing:
	$(call flat_sessions,timing,timing)

clock-figures:
	$(call flat_sessions,clocks,clocks)

# The placed top has no parasitics yet
$(FLAT_WORK)/faial_rake_place.v: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(FLAT_WORK)
	openroad -no_splash -no_init -exit <(printf 'read_db %s\nwrite_verilog %s\n' $< $@)

flat-dry-run: $(FLAT_WORK)/faial_rake_place.v
	$(call flat_sessions,timing clocks,dry_run,FLAT_TOP_NETLIST=$< FLAT_TOP_PARASITICS= FLAT_DRY_RUN=1)

# The check must fail on partition parasitics with a thousandfold and a
# ten-thousandfold resistance on one clock net, on parasitics that lack a
# net, on missing parasitics, on a top without its own, on a top whose
# regional gates are bypassed, and on a partition SDC with ideal clocks and
# unconstrained outputs
FLAT_BROKEN = $(FLAT_WORK)/broken

flat_broken = $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORTS=$(FLAT_BROKEN)/$(1)/reports $(2) \
  $(FLAT_STA) > $(FLAT_BROKEN)/$(1).log 2>&1

flat-test: $(FLAT_WORK)/faial_rake_place.v
	rm -rf $(FLAT_BROKEN)
	mkdir -p $(FLAT_BROKEN)/missing
	python3 scripts/break_clock_tree.py spef $(FLAT_PARTITION_SIGNOFF)/parasitics $(FLAT_BROKEN)/slow_clock \
	  --clock-nets '^clknet_leaf_' --factor 1000
	python3 scripts/break_clock_tree.py spef $(FLAT_PARTITION_SIGNOFF)/parasitics $(FLAT_BROKEN)/slower_clock \
	  --clock-nets '^clknet_leaf_' --factor 10000
	python3 scripts/break_clock_tree.py spef $(FLAT_PARTITION_SIGNOFF)/parasitics $(FLAT_BROKEN)/dropped_net \
	  --drop-nets 'u_finger/shifted_window'
	python3 scripts/break_clock_tree.py netlist $< $(FLAT_BROKEN)/bypassed_gates.v --gates '^u_clock/g_region'
	sed -e '/set_output_delay.*sum_ports/d' constraints/rake_cluster/func.sdc > $(FLAT_BROKEN)/func.sdc
	echo 'unset_propagated_clock [all_clocks]' >> $(FLAT_BROKEN)/func.sdc
	@if $(call flat_broken,slow_clock,FLAT_PARTITION_PARASITICS=$(FLAT_BROKEN)/slow_clock FLAT_CHECKS="timing clocks"); then \
	  echo "flat_timing passed a clock net with a thousandfold resistance"; exit 1; \
	fi
	@grep -q '^FAIL clk_bb_skew_ns ' $(FLAT_BROKEN)/slow_clock.log
	@grep -q '^FAIL clk_bb_skew_.* at most 0.5 ns' $(FLAT_BROKEN)/slow_clock.log
	@grep -q '^FAIL hold_slack ' $(FLAT_BROKEN)/slow_clock.log
	@if $(call flat_broken,slower_clock,FLAT_PARTITION_PARASITICS=$(FLAT_BROKEN)/slower_clock FLAT_CHECKS="timing clocks"); then \
	  echo "flat_timing passed a clock net with a ten-thousandfold resistance"; exit 1; \
	fi
	@grep -q '^FAIL clk_bb_insertion_ns ' $(FLAT_BROKEN)/slower_clock.log
	@grep -q '^FAIL setup_slack ' $(FLAT_BROKEN)/slower_clock.log
	@if $(call flat_broken,dropped_net,FLAT_PARTITION_PARASITICS=$(FLAT_BROKEN)/dropped_net FLAT_CHECKS=timing); then \
	  echo "flat_timing passed parasitics without a net"; exit 1; \
	fi
	@grep -q '^FAIL parasitics_annotated ' $(FLAT_BROKEN)/dropped_net.log
	@if $(call flat_broken,missing,FLAT_PARTITION_PARASITICS=$(FLAT_BROKEN)/missing FLAT_CHECKS=timing); then \
	  echo "flat_timing passed missing partition parasitics"; exit 1; \
	fi
	@grep -q 'parasitics .*/missing/.* are missing' $(FLAT_BROKEN)/missing.log
	@if $(call flat_broken,top_missing,FLAT_TOP_NETLIST=$< FLAT_TOP_PARASITICS= FLAT_DRY_RUN=0 FLAT_CHECKS=timing); then \
	  echo "flat_timing passed a top without parasitics outside a dry run"; exit 1; \
	fi
	@grep -q 'only a dry run' $(FLAT_BROKEN)/top_missing.log
	@if $(call flat_broken,bypassed_gates,FLAT_TOP_NETLIST=$(FLAT_BROKEN)/bypassed_gates.v FLAT_TOP_PARASITICS= FLAT_DRY_RUN=1 FLAT_CHECKS=clocks); then \
	  echo "flat_timing passed a top whose regional gates are bypassed"; exit 1; \
	fi
	@grep -q '^FAIL clk_bb_gated_share_pct ' $(FLAT_BROKEN)/bypassed_gates.log
	@if $(call flat_broken,ideal_clocks,FLAT_TOP_NETLIST= FLAT_SDC=$(FLAT_BROKEN)/func.sdc FLAT_CHECKS=timing); then \
	  echo "flat_timing passed ideal clocks and unconstrained outputs"; exit 1; \
	fi
	@grep -q '^FAIL clocks_propagated ' $(FLAT_BROKEN)/ideal_clocks.log
	@grep -q '^FAIL endpoints_constrained ' $(FLAT_BROKEN)/ideal_clocks.log
	@echo "flat_timing failed every broken input as it should"

# ------------------------------------------------------------------------------
# Partition boundary and clock trunk
# ------------------------------------------------------------------------------

# Boundary paths of the top's sign-off outputs, once with the partition's
# timing views, as sign-off times the top, and once flat. The check fails
# where a view reads more than 10 ps better than flat at a pin.
BOUNDARY_WORK              := build/boundary
BOUNDARY_CORNERS           := slow typ fast
BOUNDARY_TOP_SIGNOFF       ?= $(TOP_SIGNOFF)
BOUNDARY_PARTITION_SIGNOFF ?= $(FLAT_PARTITION_SIGNOFF)
BOUNDARY_VIEWS             ?= $(ABSTRACT_WORK)

BOUNDARY_ENV = FLOW_HOME=$(FLOW_HOME) BOUNDARY_VIEWS=$(BOUNDARY_VIEWS) \
  BOUNDARY_TOP_NETLIST=$(BOUNDARY_TOP_SIGNOFF)/layout/final.v \
  BOUNDARY_TOP_PARASITICS=$(BOUNDARY_TOP_SIGNOFF)/parasitics \
  BOUNDARY_PARTITION_NETLIST=$(BOUNDARY_PARTITION_SIGNOFF)/layout/final.v \
  BOUNDARY_PARTITION_PARASITICS=$(BOUNDARY_PARTITION_SIGNOFF)/parasitics

BOUNDARY_STA = sta -no_splash -threads 4 -exit scripts/boundary_timing.tcl

# The top-only sessions of the three corners run side by side, 12 threads
# in all, then the flat ones, which also time the top-only worst paths
# flat. The comparison fails if a session failed or left no paths.
boundary_sessions = @mkdir -p $(1)/logs; failed=0; \
  for step in top flat; do \
    pids=""; \
    for corner in $(BOUNDARY_CORNERS); do \
      $(BOUNDARY_ENV) BOUNDARY_WORK=$(1) BOUNDARY_STEP=$$step BOUNDARY_CORNER=$$corner \
        $(BOUNDARY_STA) > $(1)/logs/$${step}_$$corner.log 2>&1 & pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || failed=1; done; \
  done; \
  grep -h -E '^(FAIL|BOUNDARY|Error)' $(1)/logs/*.log; \
  BOUNDARY_WORK=$(1) BOUNDARY_STEP=compare BOUNDARY_CORNERS="$(BOUNDARY_CORNERS)" $(BOUNDARY_STA) \
    | tee $(1)/boundary_timing.rpt; \
  [ $${PIPESTATUS[0]} -eq 0 ] && [ $$failed -eq 0 ]

.PHONY: boundary-timing boundary-timing-test clock-trunk-arrivals clock-trunk-arrivals-test

boundary-timing:
	$(call boundary_sessions,$(BOUNDARY_WORK))

# The check must fail on a view without the setup arc of one sample pin, on
# a view whose setup arc at that pin takes more than a period, on a view
# without the sums' clock-to-output arcs, on missing partition parasitics,
# on a flat session without the top-only session's port references,
# on sessions that left no paths, and on a view whose check arc is 50 ps
# optimistic at one pin
BOUNDARY_BROKEN = $(BOUNDARY_WORK)/broken

boundary_broken = $(BOUNDARY_ENV) BOUNDARY_WORK=$(BOUNDARY_BROKEN)/$(1) BOUNDARY_CORNER=slow $(2) \
  $(BOUNDARY_STA) > $(BOUNDARY_BROKEN)/$(1).log 2>&1

# The optimistic arc goes on the passing input pin, check and corner that
# read closest to flat, so that the shift shows against the pessimism the
# views have elsewhere. The clean sessions, side by side as in the check,
# only choose that pin, and their verdicts are the check's own.
BOUNDARY_OPTIMISTIC = $(BOUNDARY_BROKEN)/optimistic

boundary_optimistic = $(BOUNDARY_ENV) BOUNDARY_WORK=$(BOUNDARY_OPTIMISTIC)/$(1) BOUNDARY_STEP=$(2) \
  BOUNDARY_CORNER=$(3) $(4) $(BOUNDARY_STA) > $(BOUNDARY_OPTIMISTIC)/$(1)_$(2)_$(3).log 2>&1

boundary_optimistic_compare = BOUNDARY_WORK=$(BOUNDARY_OPTIMISTIC)/$(1) BOUNDARY_STEP=compare \
  BOUNDARY_CORNERS="$(2)" $(BOUNDARY_STA) > $(BOUNDARY_OPTIMISTIC)/$(1)_compare.log 2>&1

boundary-timing-test:
	rm -rf $(BOUNDARY_BROKEN)
	mkdir -p $(addprefix $(BOUNDARY_BROKEN)/,missing_arc slow_arc no_outputs parasitics references empty)
	mkdir -p $(addprefix $(BOUNDARY_OPTIMISTIC)/,clean views broken)
	python3 scripts/break_partition_view.py $(BOUNDARY_VIEWS)/rake_cluster_slow.lib \
	  $(BOUNDARY_BROKEN)/missing_arc/rake_cluster_slow.lib --pins 'sample_in\[34\]' --timing-type setup_rising
	python3 scripts/break_partition_view.py $(BOUNDARY_VIEWS)/rake_cluster_slow.lib \
	  $(BOUNDARY_BROKEN)/slow_arc/rake_cluster_slow.lib --pins 'sample_in\[34\]' --timing-type setup_rising --value 9.0
	python3 scripts/break_partition_view.py $(BOUNDARY_VIEWS)/rake_cluster_slow.lib \
	  $(BOUNDARY_BROKEN)/no_outputs/rake_cluster_slow.lib --pins '^sum_slot[01]\[' --timing-type rising_edge
	@if $(call boundary_broken,missing_arc,BOUNDARY_STEP=top BOUNDARY_VIEWS=$(BOUNDARY_BROKEN)/missing_arc); then \
	  echo "boundary_timing passed a view without one setup arc"; exit 1; \
	fi
	@grep -q '^FAIL boundary_pins_u_cluster0_sample .* 1 of 192 .*sample_in\[34\] (setup)' $(BOUNDARY_BROKEN)/missing_arc.log
	@if $(call boundary_broken,slow_arc,BOUNDARY_STEP=top BOUNDARY_VIEWS=$(BOUNDARY_BROKEN)/slow_arc); then \
	  echo "boundary_timing passed a negative setup slack"; exit 1; \
	fi
	@grep -q '^FAIL setup_slack_u_cluster0_sample .* -[0-9.]* ns through u_cluster0/sample_in\[34\]' $(BOUNDARY_BROKEN)/slow_arc.log
	@if $(call boundary_broken,no_outputs,BOUNDARY_STEP=top BOUNDARY_VIEWS=$(BOUNDARY_BROKEN)/no_outputs); then \
	  echo "boundary_timing passed a view without clock-to-output arcs"; exit 1; \
	fi
	@grep -q '^FAIL boundary_path_u_cluster0_sum_setup .*no setup path' $(BOUNDARY_BROKEN)/no_outputs.log
	@grep -q '^FAIL boundary_path_u_cluster3_sum_hold .*no hold path' $(BOUNDARY_BROKEN)/no_outputs.log
	@if $(call boundary_broken,parasitics,BOUNDARY_STEP=flat BOUNDARY_PARTITION_PARASITICS=$(BOUNDARY_BROKEN)/parasitics); then \
	  echo "boundary_timing passed missing partition parasitics"; exit 1; \
	fi
	@grep -q '^FAIL boundary_timing flat slow: .*/parasitics/slow_1p08V_125C.spef is missing' $(BOUNDARY_BROKEN)/parasitics.log
	@if $(call boundary_broken,references,BOUNDARY_STEP=flat); then \
	  echo "boundary_timing ran a flat session without the top-only session's port references"; exit 1; \
	fi
	@grep -q '^FAIL boundary_timing flat slow: .*/references_slow.tsv from the top-only session is missing' \
	  $(BOUNDARY_BROKEN)/references.log
	@if $(call boundary_broken,empty,BOUNDARY_STEP=compare BOUNDARY_CORNERS=slow); then \
	  echo "boundary_timing compared sessions that left no paths"; exit 1; \
	fi
	@grep -q '^FAIL session_top_slow .* is missing' $(BOUNDARY_BROKEN)/empty.log
	@grep -q '^BOUNDARY compare slow FAIL' $(BOUNDARY_BROKEN)/empty.log
	@for step in top flat; do \
	  pids=""; \
	  for corner in $(BOUNDARY_CORNERS); do \
	    $(call boundary_optimistic,clean,$${step},$${corner}) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid; done; \
	done
	$(call boundary_optimistic_compare,clean,$(BOUNDARY_CORNERS)) || true
	awk -F '\t' '$$3 ~ /^(sample|load|scan_in)$$/ && $$9 == "pass" { print $$8, $$1, $$2, $$3, $$4, $$5 }' \
	  $(BOUNDARY_OPTIMISTIC)/clean/boundary_pins.tsv | sort -g | head -1 > $(BOUNDARY_OPTIMISTIC)/chosen.txt
	@read pessimism corner check group copy pin < $(BOUNDARY_OPTIMISTIC)/chosen.txt && test -n "$$pin" || \
	  { echo "boundary_timing left no passing input pin to break"; exit 1; }; \
	echo "breaking $$pin, $$group pins of $$copy, $$corner $$check, pessimism $$pessimism ns"; \
	python3 scripts/break_partition_view.py $(BOUNDARY_VIEWS)/rake_cluster_$$corner.lib \
	  $(BOUNDARY_OPTIMISTIC)/views/rake_cluster_$$corner.lib --pins "^$$(sed 's/[][]/\\&/g' <<< "$$pin")$$" \
	  --timing-type $${check}_rising --shift -0.050 || exit 1; \
	cp $(BOUNDARY_OPTIMISTIC)/clean/flat_$$corner.paths $(BOUNDARY_OPTIMISTIC)/broken/; \
	$(call boundary_optimistic,broken,top,$${corner},BOUNDARY_VIEWS=$(BOUNDARY_OPTIMISTIC)/views); \
	if $(call boundary_optimistic_compare,broken,$$corner); then \
	  echo "boundary_timing passed a view 50 ps optimistic at $$pin"; exit 1; \
	fi; \
	grep -F "FAIL view_optimism_$${corner}_$${check}_$${copy}_$$group" $(BOUNDARY_OPTIMISTIC)/broken_compare.log \
	  | grep -F "$$group $$copy $$corner $$check: view better than flat by" | grep -qF " at $$pin (" || \
	  { echo "boundary_timing named no $$group pin of $$copy at $$corner $$check"; exit 1; }
	@echo "boundary_timing failed every broken input as it should"

# The clk_bb trunk arrivals come from flat clock sessions of their own on
# the top's sign-off outputs, with their logs and reports kept apart, and
# make a table a mode
TRUNK_WORK := build/trunk

TRUNK_ENV = FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_TOP_PARASITICS=$(TOP_SIGNOFF)/parasitics \
  FLAT_REPORTS=$(TRUNK_WORK)/$${mode}_$${corner}

.PHONY: clock-trunk-sessions

clock-trunk-sessions:
	$(call flat_sessions,clocks,trunk,$(TRUNK_ENV))

clock-trunk-arrivals:
	rm -rf $(TRUNK_WORK)
	$(MAKE) --no-print-directory clock-trunk-sessions FLAT_WORK=$(TRUNK_WORK)
	TRUNK_REPORTS=$(TRUNK_WORK) sta -no_splash -threads 4 -exit scripts/clock_trunk_arrivals.tcl | tee $(TRUNK_WORK)/trunk_arrivals.rst; \
	  exit $${PIPESTATUS[0]}

# The tables must fail on the last run's reports with one leaf buffer's
# line left out and one session's report missing
TRUNK_BROKEN = $(TRUNK_WORK)/broken

clock-trunk-arrivals-test:
	rm -rf $(TRUNK_BROKEN)
	mkdir -p $(TRUNK_BROKEN)
	cp -r $(addprefix $(TRUNK_WORK)/,func_slow func_typ func_fast shift_slow shift_typ) $(TRUNK_BROKEN)/
	sed -i '/^leaf2\t/d' $(TRUNK_BROKEN)/func_typ/trunk_arrivals.tsv
	! grep -q '^leaf2' $(TRUNK_BROKEN)/func_typ/trunk_arrivals.tsv
	@if TRUNK_REPORTS=$(TRUNK_BROKEN) sta -no_splash -threads 4 -exit scripts/clock_trunk_arrivals.tcl > $(TRUNK_BROKEN).log 2>&1; then \
	  echo "clock_trunk_arrivals passed incomplete reports"; exit 1; \
	fi
	@grep -q '^FAIL clock_trunk_arrivals no leaf2 in the func typ session' $(TRUNK_BROKEN).log
	@grep -q '^FAIL clock_trunk_arrivals .*/shift_fast/trunk_arrivals.tsv is missing' $(TRUNK_BROKEN).log
	@grep -q '^TRUNK FAIL' $(TRUNK_BROKEN).log
	@echo "clock_trunk_arrivals failed the incomplete reports as it should"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels from their routed databases, then the project's own checks.
# Every step runs, and the target fails afterwards if any step failed or
# either level gave less than SIGNOFF PASS.
SIGNOFF_CORES := 8
TOP_SIGNOFF   := build/signoff/faial_rake

.PHONY: signoff-rake_cluster signoff-faial_rake top-flat-timing top-clock-figures current-density-levels

signoff-rake_cluster: $(CLUSTER_STAMPS)/final.done
	signoff run signoff/rake_cluster.toml -j $(SIGNOFF_CORES) | tee build/signoff_rake_cluster.log
	@grep -q '^SIGNOFF PASS' build/signoff_rake_cluster.log

signoff-faial_rake: $(TOP_RECORD_DONE)
	signoff run signoff/faial_rake.toml -j $(SIGNOFF_CORES) | tee build/signoff_faial_rake.log
	@grep -q '^SIGNOFF PASS' build/signoff_faial_rake.log

top-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	  FLAT_TOP_PARASITICS=$(TOP_SIGNOFF)/parasitics

top-clock-figures:
	$(MAKE) --no-print-directory clock-figures FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	  FLAT_TOP_PARASITICS=$(TOP_SIGNOFF)/parasitics

current-density-levels:
	$(MAKE) --no-print-directory current-density DENSITY_RUN=build/signoff/rake_cluster
	$(MAKE) --no-print-directory current-density DENSITY_RUN=$(TOP_SIGNOFF)

SIGNOFF_STEPS = cluster-check-floorplan top-check-floorplan signoff-rake_cluster signoff-faial_rake \
  power-sources-check ir-sum scan-shift reset-four-state \
  reset-four-state-netlist top-flat-timing top-clock-figures boundary-timing clock-trunk-arrivals tm2-spacing \
  current-density-levels antenna-strict macro-edge-drc

# Each step's wall time goes to build/signoff_steps.log
signoff:
	@failed=""; : > build/signoff_steps.log; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "$$step $$(( $$(date +%s) - start )) s" | tee -a build/signoff_steps.log; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
	@echo "make signoff: every step passed"

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# Renews runs/signoff.csv from whole runs of the levels named, both by
# default. It is run on purpose after a change that moves the figures, and
# runs/runs.rst says why.
RECORD_LEVELS ?= $(LEVELS)

.PHONY: record
record: $(CLUSTER_STAMPS)/final.done $(if $(filter faial_rake,$(RECORD_LEVELS)),$(TOP_RECORD_DONE))
	for level in $(RECORD_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --record | tee build/record_$$level.log; \
	  grep -q '^SIGNOFF PASS' build/record_$$level.log || exit 1; \
	done
