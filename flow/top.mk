# ==============================================================================
# top.mk
# Partition views and top-level stages, rerun on changed inputs
# ==============================================================================

TOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CORES := 4
FLOW_HOME ?= /opt/orfs/flow

TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_HOOKS    := $(TOP_ROOT)/flow/faial_rake

# The tools' versions count as inputs too
FLOW_TOOLS ?= { yosys -V; openroad -version; } 2>/dev/null

# A stage's stamp holds the hash of its inputs' content and changes only when
# that does, as in the partition's stages. A missing result forces a new one.
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(FLOW_TOOLS); } | sha256sum > $@.new
	@if [ -f $(2) ] && cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: flow-force
flow-force:

# ------------------------------------------------------------------------------
# rake_cluster views
# ------------------------------------------------------------------------------

# The views are read from the partition's placed database as it stands. This
# file never builds the partition, whose stages belong to its own flow.
ABSTRACT_STAGE  ?= 3_place
ABSTRACT_WORK   := $(TOP_ROOT)/build/rake_cluster_abstract
ABSTRACT_STAMPS := $(ABSTRACT_WORK)/stamps
ABSTRACT_SOURCE := $(TOP_ROOT)/build/rake_cluster/results/ihp-sg13g2/rake_cluster/base/$(ABSTRACT_STAGE).odb
ABSTRACT_SDC    := $(TOP_ROOT)/constraints/rake_cluster/func.sdc
ABSTRACT_VIEWS  := $(addprefix $(ABSTRACT_WORK)/rake_cluster,.lef _slow.lib _fast.lib _typ.lib)

PARTITION_MACROS := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" $(TOP_ROOT)/designs/rake_cluster.json)
SRAM_LIBS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

ABSTRACT_LIBS_slow = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(PARTITION_MACROS),$(SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib)
ABSTRACT_LIBS_fast = $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(PARTITION_MACROS),$(SRAM_LIBS)/$(macro)_fast_1p32V_m55C.lib)
ABSTRACT_LIBS_typ  = $(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(PARTITION_MACROS),$(SRAM_LIBS)/$(macro)_typ_1p20V_25C.lib)

ABSTRACT_INPUTS = $(ABSTRACT_SOURCE) $(ABSTRACT_SDC) $(TOP_HOOKS)/partition_abstract.tcl

# One openroad session a corner
abstract_corner = ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(ABSTRACT_LIBS_$(1))" \
  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_SDC=$(ABSTRACT_SDC) ABSTRACT_DIR=$(ABSTRACT_WORK) \
  PLATFORM_DIR=$(TOP_PLATFORM) $(2) \
  openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_HOOKS)/partition_abstract.tcl \
  > $(ABSTRACT_WORK)/logs/abstract_$(1).log 2>&1 || { tail -20 $(ABSTRACT_WORK)/logs/abstract_$(1).log; exit 1; }

$(ABSTRACT_STAMPS)/abstract.inputs: flow-force
	$(call top_stamp,$(ABSTRACT_INPUTS),$(ABSTRACT_WORK)/rake_cluster_typ.lib)

$(ABSTRACT_STAMPS)/abstract.done: $(ABSTRACT_STAMPS)/abstract.inputs
	@mkdir -p $(ABSTRACT_WORK)/logs
	$(call abstract_corner,slow,ABSTRACT_LEF=$(ABSTRACT_WORK)/rake_cluster.lef)
	$(call abstract_corner,fast)
	$(call abstract_corner,typ)
	@touch $@

.PHONY: top-abstract
top-abstract: $(ABSTRACT_STAMPS)/abstract.done

# ------------------------------------------------------------------------------
# faial_rake
# ------------------------------------------------------------------------------

TOP_CONFIG  := $(TOP_HOOKS)/config.mk
TOP_WORK    := $(TOP_ROOT)/build/faial_rake
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/faial_rake/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/faial_rake/base
TOP_LOGS    := $(TOP_WORK)/logs/ihp-sg13g2/faial_rake/base
TOP_STAMPS  := $(TOP_WORK)/stamps

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)

TOP_RTL := $(addprefix $(TOP_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(TOP_ROOT)/designs/faial_rake.json))

TOP_SDC = $(TOP_ROOT)/constraints/faial_rake/func.sdc $(TOP_HOOKS)/flow_constraints.tcl

TOP_SYNTH_INPUTS = $(TOP_ROOT)/designs/faial_rake.json $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS)

TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_CONFIG) \
  $(addprefix $(TOP_HOOKS)/,floorplan.tcl macros.tcl tapcell.tcl pdn.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,make_tracks.tcl fastroute.tcl)

TOP_GLOBAL_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) \
  $(addprefix $(TOP_HOOKS)/,pins.tcl global_place.tcl)

TOP_DETAIL_PLACE_INPUTS = $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) \
  $(TOP_HOOKS)/detail_place.tcl $(TOP_ROOT)/flow/common/detail_place.tcl

$(TOP_STAMPS)/synth.inputs: $(ABSTRACT_STAMPS)/abstract.done flow-force
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(TOP_RESULTS)/1_synth.odb)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.inputs
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

$(TOP_STAMPS)/floorplan.inputs: $(TOP_STAMPS)/synth.done flow-force
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),$(TOP_RESULTS)/2_floorplan.odb)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.inputs
	$(TOP_ORFS) do-floorplan
	@touch $@

$(TOP_STAMPS)/global_place.inputs: $(TOP_STAMPS)/floorplan.done flow-force
	$(call top_stamp,$(TOP_GLOBAL_PLACE_INPUTS),$(TOP_RESULTS)/3_3_place_gp.odb)

$(TOP_STAMPS)/global_place.done: $(TOP_STAMPS)/global_place.inputs
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(TOP_STAMPS)/detail_place.inputs: $(TOP_STAMPS)/global_place.done flow-force
	$(call top_stamp,$(TOP_DETAIL_PLACE_INPUTS),$(TOP_RESULTS)/3_place.odb)

$(TOP_STAMPS)/detail_place.done: $(TOP_STAMPS)/detail_place.inputs
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

.PHONY: top-synth top-floorplan top-global-place top-place
top-synth:        $(TOP_STAMPS)/synth.done
top-floorplan:    $(TOP_STAMPS)/floorplan.done
top-global-place: $(TOP_STAMPS)/global_place.done
top-place:        $(TOP_STAMPS)/detail_place.done
