# ==============================================================================
# antenna.mk
# Strict antenna reading of both levels' GDS
# ==============================================================================

ANTENNA_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_WORK    := $(ANTENNA_ROOT)/build/antenna
ANTENNA_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ANTENNA_THREADS ?= 2
PDK_ROOT        ?= /opt/pdk

ANTENNA_LEVELS := rake_cluster faial_rake

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# Sign-off's GDS of each level, the top's after its second ECO round
ANTENNA_GDS_rake_cluster  ?= $(ANTENNA_ROOT)/build/rake_cluster/results/ihp-sg13g2/rake_cluster/base/6_final.gds
ANTENNA_CELL_rake_cluster ?= rake_cluster
ANTENNA_GDS_faial_rake    ?= $(ANTENNA_ROOT)/build/faial_rake/results/ihp-sg13g2/faial_rake/eco/6_final.gds
ANTENNA_CELL_faial_rake   ?= faial_rake

ANTENNA_STRICT = $(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/antenna_strict.py --threads $(ANTENNA_THREADS)

# ------------------------------------------------------------------------------
# Strict reading
# ------------------------------------------------------------------------------

.PHONY: antenna-strict antenna-strict-test

# Both levels run side by side, at two threads each, and the target fails
# afterwards if either failed
antenna-strict:
	@mkdir -p $(ANTENNA_WORK); failed=0; pids=""; \
	$(foreach level,$(ANTENNA_LEVELS), \
	  $(ANTENNA_STRICT) --gds $(ANTENNA_GDS_$(level)) --top-cell $(ANTENNA_CELL_$(level)) \
	    --work $(ANTENNA_WORK)/$(level) > $(ANTENNA_WORK)/$(level).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(foreach level,$(ANTENNA_LEVELS),$(ANTENNA_WORK)/$(level).log); \
	exit $$failed

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The check must fail a gate alone on 160 um of Metal3, and one whose diode
# joins only on Metal4, and list a gate at 209.7 without failing it. It must
# find the lone gate in each of two copies of a block, fail a missing
# layout, a klayout that ends in error or writes no report, a marker that
# lacks one of its ratios, and a kit deck that the recipe no longer matches.
ANTENNA_TEST     := $(ANTENNA_WORK)/test
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

antenna_test = $(ANTENNA_STRICT) --gds $(ANTENNA_TEST)/$(2).gds --top-cell antenna_test \
  --work $(ANTENNA_TEST)/$(1) $(3) > $(ANTENNA_TEST)/$(1).log 2>&1

antenna-strict-test:
	rm -rf $(ANTENNA_TEST)
	mkdir -p $(ANTENNA_TEST)/kit
	$(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/break_antenna.py --gds $(ANTENNA_TEST)/bad.gds
	$(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/break_antenna.py --gds $(ANTENNA_TEST)/marginal.gds \
	  --cases marginal metal1_diode
	$(ANTENNA_PYTHON) $(ANTENNA_ROOT)/scripts/break_antenna.py --gds $(ANTENNA_TEST)/blocks.gds \
	  --cases alone metal1_diode --blocks 2
	@if $(call antenna_test,bad,bad); then \
	  cat $(ANTENNA_TEST)/bad.log; echo "antenna_strict passed the bad layout"; exit 1; \
	fi
	@cat $(ANTENNA_TEST)/bad.log
	@grep -q '^FAIL antenna_strict antenna_test: 2 gates over 220 of 3 over 200, worst 495.8 on Metal3, ' $(ANTENNA_TEST)/bad.log
	@grep -q '^gate 495.8 on Metal3 at (0.500, 0.250) um, gate_alone, net net_alone$$' $(ANTENNA_TEST)/bad.log
	@grep -q '^gate 372.7 on Metal3 at (0.500, 40.250) um, gate_metal4_diode, net net_metal4_diode$$' $(ANTENNA_TEST)/bad.log
	@grep -q '^gate 209.7 on Metal3 at (0.500, 20.250) um, gate_marginal, net net_marginal$$' $(ANTENNA_TEST)/bad.log
	@test $$(grep -c '^gate ' $(ANTENNA_TEST)/bad.log) -eq 3
	@$(call antenna_test,marginal,marginal) || { \
	  cat $(ANTENNA_TEST)/marginal.log; echo "antenna_strict failed a gate within the allowance"; exit 1; }
	@grep -q '^PASS antenna_strict antenna_test: 0 gates over 220 of 1 over 200, worst 209.7 on Metal3, ' $(ANTENNA_TEST)/marginal.log
	@grep -q '^gate 209.7 on Metal3 at (0.500, 20.250) um, gate_marginal, net net_marginal$$' $(ANTENNA_TEST)/marginal.log
	@test $$(grep -c '^gate ' $(ANTENNA_TEST)/marginal.log) -eq 1
	@! $(call antenna_test,blocks,blocks)
	@grep -q '^FAIL antenna_strict antenna_test: 2 gates over 220 of 2 over 200, ' $(ANTENNA_TEST)/blocks.log
	@grep -q '^gate 495.8 on Metal3 at (0.500, 0.250) um, u_block0/gate_alone, net u_block0/net_alone$$' \
	  $(ANTENNA_TEST)/blocks.log
	@grep -q '^gate 495.8 on Metal3 at (300.500, 0.250) um, u_block1/gate_alone, net u_block1/net_alone$$' \
	  $(ANTENNA_TEST)/blocks.log
	@! $(call antenna_test,missing,missing)
	@grep -q '^FAIL antenna_strict antenna_test: layout .*/missing.gds not found' $(ANTENNA_TEST)/missing.log
	@! $(call antenna_test,crash,bad,--klayout false)
	@grep -q '^FAIL antenna_strict antenna_test: klayout ended with 1 after ' $(ANTENNA_TEST)/crash.log
	@! $(call antenna_test,silent,bad,--klayout true)
	@grep -q '^FAIL antenna_strict antenna_test: no report ' $(ANTENNA_TEST)/silent.log
	mkdir -p $(ANTENNA_TEST)/unparsed
	sed '0,/\[#m3_ratio\]/{/\[#m3_ratio\]/d}' $(ANTENNA_TEST)/bad/antenna_strict.lyrdb \
	  > $(ANTENNA_TEST)/unparsed/antenna_strict.lyrdb
	@! $(call antenna_test,unparsed,bad,--reuse-report)
	@grep -q '^unparsed Ant.b_Metal3: marker without m3_ratio' $(ANTENNA_TEST)/unparsed.log
	@grep -q '^FAIL antenna_strict antenna_test: .*, 1 marker unparsed, ' $(ANTENNA_TEST)/unparsed.log
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(ANTENNA_KIT_DECK) > $(ANTENNA_TEST)/kit/antenna.drc
	@! $(call antenna_test,kit,bad,--kit-deck $(ANTENNA_TEST)/kit/antenna.drc)
	@grep -q "^FAIL antenna_strict antenna_test: the recipe's edit of 'area(d) > 0.16 ? 1 : 0' changed 0 lines .* no longer matches" \
	  $(ANTENNA_TEST)/kit.log
	@echo "antenna_strict failed every bad input as it should"
