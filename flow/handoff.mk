# ==============================================================================
# handoff.mk
# Hand-off views of both levels, rebuilt on changed inputs
# ==============================================================================

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR     := $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK    := $(HANDOFF_ROOT)/build/handoff_work
HANDOFF_STAMPS  := $(HANDOFF_WORK)/stamps
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs
HANDOFF_THREADS := 4
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME       ?= /opt/orfs/flow
PDK_ROOT        ?= /opt/pdk

HANDOFF_LEVELS  := rake_cluster faial_rake
HANDOFF_CORNERS := slow typ fast
HANDOFF_STAGES  := files lef lib sdc

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The databases of record, the top's after its second timing ECO round, and
# sign-off's export of each with its parasitics
HANDOFF_DATABASE_rake_cluster := $(HANDOFF_ROOT)/build/rake_cluster/results/ihp-sg13g2/rake_cluster/base
HANDOFF_DATABASE_faial_rake   := $(HANDOFF_ROOT)/build/faial_rake/results/ihp-sg13g2/faial_rake/eco
HANDOFF_SIGNOFF_rake_cluster  := $(HANDOFF_ROOT)/build/signoff/rake_cluster
HANDOFF_SIGNOFF_faial_rake    := $(HANDOFF_ROOT)/build/signoff/faial_rake

# The committed SDCs read their reference arrivals through this file
HANDOFF_HELPER := /opt/signoff/sdc.tcl

# The standard cells that the flow merges into each level's GDS
HANDOFF_KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ  := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C

# The memories' fast view is characterised at -55 C, the cells' at -40 C
HANDOFF_MEMORY_CORNER_slow := slow_1p08V_125C
HANDOFF_MEMORY_CORNER_typ  := typ_1p20V_25C
HANDOFF_MEMORY_CORNER_fast := fast_1p32V_m55C

handoff_macros = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" \
  $(HANDOFF_ROOT)/designs/$(1).json)

HANDOFF_MACROS_rake_cluster := $(call handoff_macros,rake_cluster)
HANDOFF_MACROS_faial_rake   := $(call handoff_macros,faial_rake)

# Level $(1) at corner $(2): cells, memories and, at the top, the
# partition's hand-off view of the same corner
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_CORNER_$(2)).lib \
  $(foreach memory,$(filter RM_IHPSG13_%,$(HANDOFF_MACROS_$(1))), \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_$(HANDOFF_MEMORY_CORNER_$(2)).lib) \
  $(if $(filter faial_rake,$(1)),$(HANDOFF_DIR)/lib/rake_cluster_$(2).lib)

handoff_spef   = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_CORNER_$(2)).spef
handoff_spefs  = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))
handoff_timing = $(HANDOFF_SIGNOFF_$(1))/layout/final.odb $(call handoff_spefs,$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(corner)))

# ------------------------------------------------------------------------------
# Stamps and sessions
# ------------------------------------------------------------------------------

# The tools' versions count as inputs too
HANDOFF_TOOLS = { openroad -version; sta -version; klayout -v; } 2>/dev/null

# A stage's stamp holds the hash of its inputs' content and changes only
# when that does, as in the flow's stages. A missing result forces a new one.
define handoff_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(HANDOFF_TOOLS); } | sha256sum > $@.$$$$; \
	if [ -f $(2) ] && cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: flow-force
flow-force:

# Session $(1) runs script $(2) with settings $(4) and must write $(3) anew.
# Sessions take a lock, so that parallel jobs still run one at a time. A
# Python script runs in the tool's Python interpreter.
handoff_session = @echo "$(1), log $(HANDOFF_LOGS)/$(1).log"; rm -f $(3); $(4) flock $(HANDOFF_WORK)/session.lock \
  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) $(if $(filter %.py,$(2)),-python) -exit \
  $(HANDOFF_ROOT)/scripts/$(2) \
  > $(HANDOFF_LOGS)/$(1).log 2>&1 && test -s $(3) || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# ------------------------------------------------------------------------------
# GDS, netlists and parasitics
# ------------------------------------------------------------------------------

# The top's GDS must hold the partition as built, cell for cell
HANDOFF_SAME_faial_rake := rake_cluster=$(HANDOFF_DATABASE_rake_cluster)/6_final.gds

HANDOFF_FILES_INPUTS = $(HANDOFF_DATABASE_$*)/6_final.gds $(HANDOFF_DATABASE_$*)/6_final.v \
  $(HANDOFF_SIGNOFF_$*)/layout/final.v $(call handoff_spefs,$*) $(HANDOFF_KIT_GDS) \
  $(lastword $(subst =, ,$(HANDOFF_SAME_$*))) $(HANDOFF_ROOT)/scripts/handoff_gds.py

$(HANDOFF_STAMPS)/%_files.inputs: flow-force
	$(call handoff_stamp,$(HANDOFF_FILES_INPUTS),$(HANDOFF_DIR)/verilog/$*.v)

# The flow's GDS is written again with each standard cell as the kit defines
# it. Sign-off's export adds the antenna diodes to the flow's netlist and
# nothing else. Any other difference means that the export is older than the
# database of record, and so are its parasitics.
$(HANDOFF_STAMPS)/%_files.done: $(HANDOFF_STAMPS)/%_files.inputs
	@mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/verilog $(HANDOFF_DIR)/spef $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/gds/$*.gds
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_gds.py --gds $(HANDOFF_DATABASE_$*)/6_final.gds --top $* \
	  --kit $(HANDOFF_KIT_GDS) --out $(HANDOFF_DIR)/gds/$*.gds \
	  --cells $(HANDOFF_MACROS_$*) $(if $(HANDOFF_SAME_$*),--same $(HANDOFF_SAME_$*)) \
	  > $(HANDOFF_LOGS)/$*_gds.log || { cat $(HANDOFF_LOGS)/$*_gds.log; exit 1; }
	@grep '^NOTE .* standard cells' $(HANDOFF_LOGS)/$*_gds.log
	@cmp -s <(grep -v '^ *sg13g2_antennanp ' $(HANDOFF_DATABASE_$*)/6_final.v) \
	  <(grep -v '^ *sg13g2_antennanp ' $(HANDOFF_SIGNOFF_$*)/layout/final.v) \
	  || { echo "$*: sign-off's netlist differs from the database of record beyond antenna diodes"; exit 1; }
	cp $(HANDOFF_SIGNOFF_$*)/layout/final.v $(HANDOFF_DIR)/verilog/$*.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$*,$(corner)) $(HANDOFF_DIR)/spef/$*_$(corner).spef &&) true
	@touch $@

# ------------------------------------------------------------------------------
# Abstracts
# ------------------------------------------------------------------------------

$(HANDOFF_STAMPS)/%_lef.inputs: flow-force
	$(call handoff_stamp,$(HANDOFF_DATABASE_$*)/6_final.odb $(HANDOFF_ROOT)/scripts/handoff_lef.py,$(HANDOFF_DIR)/lef/$*.lef)

# Each signal pin takes the antenna areas of its net from the database, and
# the abstract without them stays in the work folder
$(HANDOFF_STAMPS)/%_lef.done: $(HANDOFF_STAMPS)/%_lef.inputs
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_LOGS)
	$(call handoff_session,$*_lef,handoff_lef.py,$(HANDOFF_DIR)/lef/$*.lef, \
	  HANDOFF_ODB=$(HANDOFF_DATABASE_$*)/6_final.odb HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract/$*.lef \
	  HANDOFF_OUT=$(HANDOFF_DIR)/lef/$*.lef)
	@grep '^NOTE' $(HANDOFF_LOGS)/$*_lef.log
	@touch $@

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

HANDOFF_LIB_INPUTS = $(call handoff_timing,$*) $(HANDOFF_ROOT)/constraints/$*/func.sdc $(HANDOFF_HELPER) \
  $(HANDOFF_ROOT)/scripts/handoff_liberty.tcl

# Level $(1) at corner $(2), from sign-off's export and parasitics
handoff_liberty = $(call handoff_session,$(1)_lib_$(2),handoff_liberty.tcl,$(HANDOFF_DIR)/lib/$(1)_$(2).lib, \
  HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(strip $(call handoff_libs,$(1),$(2)))" \
  HANDOFF_ODB=$(HANDOFF_SIGNOFF_$(1))/layout/final.odb HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) \
  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1)/func.sdc HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model/$(1)_$(2).sdc \
  HANDOFF_OUT=$(HANDOFF_DIR)/lib/$(1)_$(2).lib)

$(HANDOFF_STAMPS)/%_lib.inputs: flow-force
	$(call handoff_stamp,$(HANDOFF_LIB_INPUTS),$(HANDOFF_DIR)/lib/$*_typ.lib)

$(HANDOFF_STAMPS)/%_lib.done: $(HANDOFF_STAMPS)/%_lib.inputs
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_WORK)/model $(HANDOFF_LOGS)
	$(call handoff_liberty,$*,slow)
	$(call handoff_liberty,$*,typ)
	$(call handoff_liberty,$*,fast)
	@touch $@

# ------------------------------------------------------------------------------
# Stand-alone constraints
# ------------------------------------------------------------------------------

HANDOFF_SDC_INPUTS = $(call handoff_timing,$*) $(HANDOFF_ROOT)/constraints/$*/func.sdc \
  $(HANDOFF_ROOT)/constraints/$*/shift.sdc $(HANDOFF_HELPER) \
  $(addprefix $(HANDOFF_ROOT)/scripts/,handoff_arrival.tcl handoff_sdc.tcl)

# Reference arrivals of level $(1) in mode $(2) at corner $(3)
handoff_arrival = $(call handoff_session,$(1)_arrival_$(2)_$(3),handoff_arrival.tcl, \
  $(HANDOFF_WORK)/arrival/$(1)_$(2)_$(3).tsv, \
  HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(strip $(call handoff_libs,$(1),$(3)))" \
  HANDOFF_ODB=$(HANDOFF_SIGNOFF_$(1))/layout/final.odb HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1)/$(2).sdc HANDOFF_OUT=$(HANDOFF_WORK)/arrival/$(1)_$(2)_$(3).tsv)

# The SDC of level $(1) and mode $(2), with the arrivals of corner $(3) set
handoff_sdc = $(call handoff_session,$(1)_sdc_$(2)_$(3),handoff_sdc.tcl,$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc, \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBRARY_CORNER=$(HANDOFF_CORNER_$(3)) \
  HANDOFF_LIBS="$(strip $(call handoff_libs,$(1),$(3)))" HANDOFF_ODB=$(HANDOFF_SIGNOFF_$(1))/layout/final.odb \
  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1)/$(2).sdc HANDOFF_OUT=$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc \
  HANDOFF_ARRIVAL=$(HANDOFF_WORK)/arrival/$(1)_$(2)_$(3).tsv)

$(HANDOFF_STAMPS)/%_sdc.inputs: flow-force
	$(call handoff_stamp,$(HANDOFF_SDC_INPUTS),$(HANDOFF_DIR)/sdc/$*_shift_fast.sdc)

# The folder keeps only the files that this stage writes, one a mode and
# corner
$(HANDOFF_STAMPS)/%_sdc.done: $(HANDOFF_STAMPS)/%_sdc.inputs
	@mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)/arrival $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/sdc/$*_*.sdc
	$(call handoff_arrival,$*,func,slow)
	$(call handoff_arrival,$*,func,typ)
	$(call handoff_arrival,$*,func,fast)
	$(call handoff_arrival,$*,shift,slow)
	$(call handoff_arrival,$*,shift,typ)
	$(call handoff_arrival,$*,shift,fast)
	$(call handoff_sdc,$*,func,slow)
	$(call handoff_sdc,$*,func,typ)
	$(call handoff_sdc,$*,func,fast)
	$(call handoff_sdc,$*,shift,slow)
	$(call handoff_sdc,$*,shift,typ)
	$(call handoff_sdc,$*,shift,fast)
	@touch $@

# ------------------------------------------------------------------------------
# Order of the stages
# ------------------------------------------------------------------------------

# Views come from sign-off's export only once it has matched the database of
# record, and the top's views read the partition's
$(HANDOFF_STAMPS)/rake_cluster_lib.inputs $(HANDOFF_STAMPS)/rake_cluster_sdc.inputs: \
  $(HANDOFF_STAMPS)/rake_cluster_files.done
$(HANDOFF_STAMPS)/faial_rake_lib.inputs $(HANDOFF_STAMPS)/faial_rake_sdc.inputs: \
  $(HANDOFF_STAMPS)/faial_rake_files.done $(HANDOFF_STAMPS)/rake_cluster_lib.done

HANDOFF_DONE := $(foreach level,$(HANDOFF_LEVELS),$(foreach stage,$(HANDOFF_STAGES),$(HANDOFF_STAMPS)/$(level)_$(stage).done))

.SECONDARY: $(HANDOFF_DONE:.done=.inputs)

.PHONY: handoff
handoff: $(HANDOFF_DONE)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Each SDC's latencies are held against the arrival table it was written from
HANDOFF_CHECK = python3 $(HANDOFF_ROOT)/scripts/handoff_check.py \
  --database $(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_DATABASE_$(level))/6_final.odb) \
  --libraries $(filter-out $(HANDOFF_DIR)/%,$(call handoff_libs,faial_rake,slow)) \
  --arrivals $(HANDOFF_WORK)/arrival --kit-gds $(HANDOFF_KIT_GDS)

.PHONY: handoff-check handoff-check-test
handoff-check: handoff
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check | tee $(HANDOFF_LOGS)/check.log
	@grep -q '^handoff_check PASS' $(HANDOFF_LOGS)/check.log

# The check must fail on a copy with one fault in each kind of view and on
# nothing else: a top func SDC that sources a file, a partition shift SDC
# that names a missing port, a top fast SDC with the slow corner's
# latencies, a top GDS that defines a standard cell in a second structure, a
# partition GDS with a standard cell's shapes twice, a partition LEF without
# VDD, a top LEF of the wrong size with one input pin's antenna areas
# removed, a partition typ view with a renamed pin and empty top parasitics
# at typ
HANDOFF_BROKEN      := $(HANDOFF_WORK)/broken
HANDOFF_BROKEN_CELL := sg13g2_inv_1
HANDOFF_BROKEN_PIN  := rst_bb_n

handoff-check-test: handoff
	rm -rf $(HANDOFF_BROKEN) $(HANDOFF_WORK)/broken_check
	cp -rs $(HANDOFF_DIR) $(HANDOFF_BROKEN)
	cd $(HANDOFF_BROKEN) && rm sdc/faial_rake_func_slow.sdc sdc/rake_cluster_shift_typ.sdc sdc/faial_rake_func_fast.sdc \
	  gds/faial_rake.gds gds/rake_cluster.gds lef/rake_cluster.lef lef/faial_rake.lef lib/rake_cluster_typ.lib \
	  spef/faial_rake_typ.spef
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/sdc/faial_rake_func_slow.sdc; } \
	  > $(HANDOFF_BROKEN)/sdc/faial_rake_func_slow.sdc
	{ cat $(HANDOFF_DIR)/sdc/rake_cluster_shift_typ.sdc; echo 'set_false_path -from [get_ports missing_port]'; } \
	  > $(HANDOFF_BROKEN)/sdc/rake_cluster_shift_typ.sdc
	awk 'FNR == NR { if ($$1 == "set_clock_latency") slow[$$4] = $$2; next } \
	  $$1 == "set_clock_latency" { $$2 = slow[$$4] } { print }' \
	  $(HANDOFF_DIR)/sdc/faial_rake_func_slow.sdc $(HANDOFF_DIR)/sdc/faial_rake_func_fast.sdc \
	  > $(HANDOFF_BROKEN)/sdc/faial_rake_func_fast.sdc
	python3 $(HANDOFF_ROOT)/scripts/break_handoff_gds.py $(HANDOFF_DIR)/gds/faial_rake.gds \
	  $(HANDOFF_BROKEN)/gds/faial_rake.gds --cell $(HANDOFF_BROKEN_CELL) --how structure
	python3 $(HANDOFF_ROOT)/scripts/break_handoff_gds.py $(HANDOFF_DIR)/gds/rake_cluster.gds \
	  $(HANDOFF_BROKEN)/gds/rake_cluster.gds --cell $(HANDOFF_BROKEN_CELL) --how shapes
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF_DIR)/lef/rake_cluster.lef > $(HANDOFF_BROKEN)/lef/rake_cluster.lef
	sed -e 's/^  SIZE 3764.64 BY/  SIZE 3764.00 BY/' \
	  -e '/^  PIN $(HANDOFF_BROKEN_PIN)$$/,/^  END $(HANDOFF_BROKEN_PIN)$$/{/ANTENNA/d}' \
	  $(HANDOFF_DIR)/lef/faial_rake.lef > $(HANDOFF_BROKEN)/lef/faial_rake.lef
	sed 's/pin("rst_n")/pin("rst_b")/' $(HANDOFF_DIR)/lib/rake_cluster_typ.lib > $(HANDOFF_BROKEN)/lib/rake_cluster_typ.lib
	touch $(HANDOFF_BROKEN)/spef/faial_rake_typ.spef
	! cmp -s $(HANDOFF_DIR)/sdc/faial_rake_func_fast.sdc $(HANDOFF_BROKEN)/sdc/faial_rake_func_fast.sdc
	! grep -q 'PIN VDD' $(HANDOFF_BROKEN)/lef/rake_cluster.lef
	! cmp -s $(HANDOFF_DIR)/lef/faial_rake.lef $(HANDOFF_BROKEN)/lef/faial_rake.lef
	sed -n '/^  PIN $(HANDOFF_BROKEN_PIN)$$/,/^  END $(HANDOFF_BROKEN_PIN)$$/p' $(HANDOFF_DIR)/lef/faial_rake.lef \
	  | grep -q ANTENNAGATEAREA
	! sed -n '/^  PIN $(HANDOFF_BROKEN_PIN)$$/,/^  END $(HANDOFF_BROKEN_PIN)$$/p' $(HANDOFF_BROKEN)/lef/faial_rake.lef \
	  | grep -q ANTENNA
	! cmp -s $(HANDOFF_DIR)/lib/rake_cluster_typ.lib $(HANDOFF_BROKEN)/lib/rake_cluster_typ.lib
	@if $(HANDOFF_CHECK) --handoff $(HANDOFF_BROKEN) --work $(HANDOFF_WORK)/broken_check \
	  > $(HANDOFF_LOGS)/check_broken.log 2>&1; then \
	  cat $(HANDOFF_LOGS)/check_broken.log; echo "handoff_check passed the broken copy"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL sdc_faial_rake_func_slow_alone .*source' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL sdc_rake_cluster_shift_typ_loads .*missing_port' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL sdc_faial_rake_func_fast_latency .*_reference [0-9.]* ns against the fast mean arrival' \
	  $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL gds_faial_rake_structures .*defined more than once: $(HANDOFF_BROKEN_CELL) (2)' \
	  $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL gds_faial_rake_kit_cells .*differ from the kit: $(HANDOFF_BROKEN_CELL) ' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL gds_rake_cluster_kit_cells .*differ from the kit: $(HANDOFF_BROKEN_CELL) ' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL lef_rake_cluster_VDD .*missing' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL lef_faial_rake_size ' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL lef_faial_rake_antenna .*input $(HANDOFF_BROKEN_PIN) without ANTENNAGATEAREA' \
	  $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL lef_faial_rake_antenna_values .*$(HANDOFF_BROKEN_PIN) ANTENNAGATEAREA none against' \
	  $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL lib_rake_cluster_typ .*names differ' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^FAIL file_spef/faial_rake_typ.spef .*empty' $(HANDOFF_LOGS)/check_broken.log
	@grep -q '^handoff_check FAIL .* 12 failures' $(HANDOFF_LOGS)/check_broken.log
	@echo "handoff_check failed the broken copy as it should"
