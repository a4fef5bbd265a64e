# ==============================================================================
# top.mk
# Partition views and top-level stages, rerun on changed inputs
# ==============================================================================

TOP_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_CORES := 8
FLOW_HOME ?= /opt/orfs/flow

TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_HOOKS    := $(TOP_ROOT)/flow/faial_rake

# The tools' versions count as inputs too
FLOW_TOOLS ?= { yosys -V; openroad -version; } 2>/dev/null

# A stage's stamp holds the hash of its inputs' content and changes only when
# that does, as in the partition's stages. A missing result forces a new one.
# The new hash is written under the shell's process id, so that two targets
# that share a stage can be made at once.
define top_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(3)"; $(FLOW_TOOLS); } | sha256sum > $@.$$$$; \
	if [ -f $(2) ] && cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: flow-force
flow-force:

# ------------------------------------------------------------------------------
# rake_cluster views
# ------------------------------------------------------------------------------

# The views are read from the partition's routed database, with sign-off's
# parasitics of each corner. CI builds the partition only to placement and
# sets ABSTRACT_STAGE = 3_place, whose views carry estimated wires and no
# tree. This file never builds the partition, whose stages belong to its own
# flow.
ABSTRACT_STAGE  ?= 6_final
ABSTRACT_ROUTED := $(filter 6_final,$(ABSTRACT_STAGE))
ABSTRACT_WORK   := $(TOP_ROOT)/build/rake_cluster_abstract
ABSTRACT_STAMPS := $(ABSTRACT_WORK)/stamps
ABSTRACT_SDC    := $(TOP_ROOT)/constraints/rake_cluster/func.sdc
ABSTRACT_VIEWS  := $(addprefix $(ABSTRACT_WORK)/rake_cluster,.lef _slow.lib _fast.lib _typ.lib)

# Sign-off exports the routed partition and extracts it once a corner. The
# views are written from that export, whose net names the parasitics follow.
PARTITION_DATABASE   := $(TOP_ROOT)/build/rake_cluster/results/ihp-sg13g2/rake_cluster/base/$(ABSTRACT_STAGE).odb
PARTITION_SIGNOFF    := $(ABSTRACT_WORK)/signoff
PARTITION_PARASITICS := $(PARTITION_SIGNOFF)/parasitics
ABSTRACT_SOURCE      := $(if $(ABSTRACT_ROUTED),$(PARTITION_SIGNOFF)/layout/final.odb,$(PARTITION_DATABASE))

ABSTRACT_SPEF_slow = $(PARTITION_PARASITICS)/slow_1p08V_125C.spef
ABSTRACT_SPEF_fast = $(PARTITION_PARASITICS)/fast_1p32V_m40C.spef
ABSTRACT_SPEF_typ  = $(PARTITION_PARASITICS)/typ_1p20V_25C.spef

PARTITION_MACROS := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" $(TOP_ROOT)/designs/rake_cluster.json)
SRAM_LIBS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

ABSTRACT_LIBS_slow = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(PARTITION_MACROS),$(SRAM_LIBS)/$(macro)_slow_1p08V_125C.lib)
ABSTRACT_LIBS_fast = $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(PARTITION_MACROS),$(SRAM_LIBS)/$(macro)_fast_1p32V_m55C.lib)
ABSTRACT_LIBS_typ  = $(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(PARTITION_MACROS),$(SRAM_LIBS)/$(macro)_typ_1p20V_25C.lib)

$(ABSTRACT_STAMPS)/parasitics.inputs: flow-force
	$(call top_stamp,$(PARTITION_DATABASE) $(TOP_ROOT)/signoff/rake_cluster.toml $(TOP_ROOT)/signoff/rake_cluster.limits.toml,$(ABSTRACT_SPEF_typ))

$(ABSTRACT_STAMPS)/parasitics.done: $(ABSTRACT_STAMPS)/parasitics.inputs
	cd $(TOP_ROOT) && signoff run signoff/rake_cluster.toml --only parasitics --out $(PARTITION_SIGNOFF) -j $(TOP_CORES)
	@test -f $(ABSTRACT_SPEF_typ) || { echo "sign-off wrote no partition parasitics"; exit 1; }
	@touch $@

# The views table setup up to the transition that the top's constraints
# allow at a partition input, which both modes give alike
ABSTRACT_TOP_SDCS        := $(addprefix $(TOP_ROOT)/constraints/faial_rake/,func.sdc shift.sdc)
ABSTRACT_TRANSITIONS     := $(sort $(shell sed -n 's/^set partition_input_transition *//p' $(ABSTRACT_TOP_SDCS)))
ABSTRACT_INPUT_TRANSITION = $(if $(filter 1,$(words $(ABSTRACT_TRANSITIONS))),$(ABSTRACT_TRANSITIONS),$(error \
  the top's modes give partition input transitions '$(ABSTRACT_TRANSITIONS)' rather than one))

# The parasitics carry a date, so their stamp stands for them
ABSTRACT_INPUTS = $(if $(ABSTRACT_ROUTED),$(ABSTRACT_STAMPS)/parasitics.inputs,$(ABSTRACT_SOURCE)) \
  $(ABSTRACT_SDC) $(ABSTRACT_TOP_SDCS) $(TOP_HOOKS)/partition_abstract.tcl

# One openroad session a corner
abstract_corner = ABSTRACT_CORNER=$(1) ABSTRACT_LIBS="$(ABSTRACT_LIBS_$(1))" ABSTRACT_INPUT_TRANSITION=$(ABSTRACT_INPUT_TRANSITION) \
  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(if $(ABSTRACT_ROUTED),ABSTRACT_SPEF=$(ABSTRACT_SPEF_$(1))) \
  ABSTRACT_SDC=$(ABSTRACT_SDC) ABSTRACT_DIR=$(ABSTRACT_WORK) PLATFORM_DIR=$(TOP_PLATFORM) $(2) \
  openroad -no_init -no_splash -threads $(TOP_CORES) -exit $(TOP_HOOKS)/partition_abstract.tcl \
  > $(ABSTRACT_WORK)/logs/abstract_$(1).log 2>&1 || { tail -20 $(ABSTRACT_WORK)/logs/abstract_$(1).log; exit 1; }

$(ABSTRACT_STAMPS)/abstract.inputs: $(if $(ABSTRACT_ROUTED),$(ABSTRACT_STAMPS)/parasitics.done) flow-force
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

TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS)

# Synthesis reads only the file and macro lists of the design description,
# so its bench settings change no stage
TOP_DESIGN_LISTS := $(shell python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['macros']))" $(TOP_ROOT)/designs/faial_rake.json)

TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_CONFIG) \
  $(addprefix $(TOP_HOOKS)/,floorplan.tcl macros.tcl unit_windows.tcl unit_regions.tcl clock_gates.tcl tapcell.tcl pdn.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,make_tracks.tcl fastroute.tcl)

# Every stage from global placement on times the partitions by their views,
# so a new view reruns them even where synthesis maps the same netlist
TOP_GLOBAL_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(ABSTRACT_VIEWS) \
  $(addprefix $(TOP_HOOKS)/,pins.tcl global_place.tcl clock_gates.tcl) \
  $(addprefix $(TOP_ROOT)/flow/common/,spare_cells.tcl port_diodes.tcl)

TOP_DETAIL_PLACE_INPUTS = $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(ABSTRACT_VIEWS) \
  $(TOP_HOOKS)/detail_place.tcl $(addprefix $(TOP_ROOT)/flow/common/,resize.tcl detail_place.tcl)

$(TOP_STAMPS)/synth.inputs: $(ABSTRACT_STAMPS)/abstract.done flow-force
	$(call top_stamp,$(TOP_SYNTH_INPUTS),$(TOP_RESULTS)/1_synth.odb,$(TOP_DESIGN_LISTS))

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

TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS) \
  $(addprefix $(TOP_HOOKS)/,clock_trunk.tcl post_cts.tcl) $(TOP_ROOT)/flow/common/post_cts.tcl \
  $(ABSTRACT_WORK)/rake_cluster_slow.clock

TOP_GLOBAL_ROUTE_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) $(ABSTRACT_VIEWS) \
  $(TOP_HOOKS)/global_route.tcl \
  $(addprefix $(TOP_ROOT)/flow/common/,fastroute.tcl global_route_antennas.tcl memory_diodes.tcl port_diode_nets.tcl)

$(TOP_STAMPS)/cts.inputs: $(TOP_STAMPS)/detail_place.done flow-force
	$(call top_stamp,$(TOP_CTS_INPUTS),$(TOP_RESULTS)/4_cts.odb)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.inputs
	$(TOP_ORFS) do-4_1_cts do-4_cts
	@touch $@

$(TOP_STAMPS)/global_route.inputs: $(TOP_STAMPS)/cts.done flow-force
	$(call top_stamp,$(TOP_GLOBAL_ROUTE_INPUTS),$(TOP_RESULTS)/5_1_grt.odb)

$(TOP_STAMPS)/global_route.done: $(TOP_STAMPS)/global_route.inputs
	$(TOP_ORFS) do-5_1_grt
	@touch $@

$(TOP_STAMPS)/detail_route.inputs: $(TOP_STAMPS)/global_route.done flow-force
	$(call top_stamp,$(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG),$(TOP_RESULTS)/5_route.odb)

$(TOP_STAMPS)/detail_route.done: $(TOP_STAMPS)/detail_route.inputs
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(TOP_STAMPS)/final.inputs: $(TOP_STAMPS)/detail_route.done flow-force
	$(call top_stamp,$(TOP_RESULTS)/5_route.odb $(TOP_CONFIG),$(TOP_RESULTS)/6_final.gds)

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.inputs
	$(TOP_ORFS) do-finish do-gds
	@touch $@

# ------------------------------------------------------------------------------
# faial_rake ECO
# ------------------------------------------------------------------------------

# The routed top is repaired against the parasitics that sign-off extracts
# from it, in two rounds, since the wires of the first round's buffers
# shift other nets. Each round is finished as a flow variant of its own,
# and the second one, eco, is the database of record.
include $(TOP_HOOKS)/eco.mk

TOP_ECO_WORK        := $(TOP_WORK)/eco_parasitics
TOP_ECO1_RESULTS    := $(TOP_WORK)/results/ihp-sg13g2/faial_rake/eco1
TOP_ECO_RESULTS     := $(TOP_WORK)/results/ihp-sg13g2/faial_rake/eco

# Database of record
TOP_RECORD_RESULTS  := $(TOP_ECO_RESULTS)
TOP_RECORD_DONE     := $(TOP_STAMPS)/eco.done
TOP_ECO_SETTINGS     = $(TOP_CONFIG) $(addprefix $(TOP_HOOKS)/,eco.tcl eco.mk) $(TOP_SDC) $(ABSTRACT_VIEWS)

# Round $(1): parasitics of variant $(2), whose results are in $(3), and
# the repaired database as variant $(4)
define eco_round
	cd $(TOP_ROOT) && signoff run signoff/faial_rake.toml --only parasitics -D variant=$(2) \
	  --out $(TOP_ECO_WORK) -j $(TOP_CORES)
	rm -rf $(TOP_WORK)/results/ihp-sg13g2/faial_rake/$(4)
	$(TOP_ORFS) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(TOP_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(3) ECO_PARASITICS=$(TOP_ECO_WORK)/parasitics
	@test -f $(TOP_WORK)/results/ihp-sg13g2/faial_rake/$(4)/5_route.odb || { echo "ECO round $(1) wrote no database"; exit 1; }
	$(TOP_ORFS) FLOW_VARIANT=$(4) do-finish do-gds
endef

$(TOP_STAMPS)/eco1.inputs: $(TOP_STAMPS)/final.done flow-force
	$(call top_stamp,$(TOP_RESULTS)/6_final.odb $(TOP_ECO_SETTINGS),$(TOP_ECO1_RESULTS)/6_final.gds)

$(TOP_STAMPS)/eco1.done: $(TOP_STAMPS)/eco1.inputs
	$(call eco_round,1,base,$(TOP_RESULTS),eco1)
	@touch $@

$(TOP_STAMPS)/eco.inputs: $(TOP_STAMPS)/eco1.done flow-force
	$(call top_stamp,$(TOP_ECO1_RESULTS)/6_final.odb $(TOP_ECO_SETTINGS),$(TOP_ECO_RESULTS)/6_final.gds)

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.inputs
	$(call eco_round,2,eco1,$(TOP_ECO1_RESULTS),eco)
	@touch $@

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-grt top-route top-final top-eco
top-synth:        $(TOP_STAMPS)/synth.done
top-floorplan:    $(TOP_STAMPS)/floorplan.done
top-global-place: $(TOP_STAMPS)/global_place.done
top-place:        $(TOP_STAMPS)/detail_place.done
top-cts:          $(TOP_STAMPS)/cts.done
top-grt:          $(TOP_STAMPS)/global_route.done
top-route:        $(TOP_STAMPS)/detail_route.done
top-final:        $(TOP_STAMPS)/final.done
top-eco:          $(TOP_STAMPS)/eco.done

# ------------------------------------------------------------------------------
# faial_rake checks
# ------------------------------------------------------------------------------

TOP_CHECK_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/check_top_floorplan.tcl

.PHONY: top-check-floorplan
top-check-floorplan: $(TOP_STAMPS)/detail_place.done
	$(TOP_CHECK_RUN) RUN_LOG_NAME_STEM=check_top_floorplan

# The check must fail on a copy with a wide channel, a memory facing north,
# a MAC pin on the north edge, its spare cells deleted but one, which is out
# of its grid cell, and the AGC moved out of its window
.PHONY: top-check-floorplan-test
top-check-floorplan-test: $(TOP_STAMPS)/detail_place.done
	rm -rf $(TOP_WORK)/broken
	CHECK_SOURCE=$(TOP_RESULTS) CHECK_RESULTS=$(TOP_WORK)/broken \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/break_top_floorplan.tcl RUN_LOG_NAME_STEM=break_top_floorplan
	@if CHECK_RESULTS=$(TOP_WORK)/broken $(TOP_CHECK_RUN) RUN_LOG_NAME_STEM=check_top_floorplan_broken; then \
	  echo "check_top_floorplan passed the broken copy"; exit 1; \
	fi
	@grep -q '^FAIL channels' $(TOP_LOGS)/check_top_floorplan_broken.log
	@grep -q '^FAIL memories .*faces north' $(TOP_LOGS)/check_top_floorplan_broken.log
	@grep -q '^FAIL pins .*mac_start on north' $(TOP_LOGS)/check_top_floorplan_broken.log
	@grep -q '^FAIL spare_cells .* in 1 of 14 clusters' $(TOP_LOGS)/check_top_floorplan_broken.log
	@grep -q '^FAIL spare_spread .*1 outside .*spare_r0_c0_nand2' $(TOP_LOGS)/check_top_floorplan_broken.log
	@grep -q '^FAIL unit_windows .*outside their windows: u_agc at ' $(TOP_LOGS)/check_top_floorplan_broken.log
	@echo "check_top_floorplan failed the broken copy as it should"

.PHONY: top-early
top-early: $(TOP_STAMPS)/detail_place.done
	cd $(TOP_ROOT) && signoff run signoff/faial_rake.toml --early $(TOP_RESULTS)/3_place.odb \
	  --out $(TOP_WORK)/signoff_early -j $(TOP_CORES)

# ------------------------------------------------------------------------------
# faial_rake repair buffers
# ------------------------------------------------------------------------------

# The database of record unless REPAIR_BUFFERS_DATABASE names another. The
# target builds nothing, so that it reads any top as it stands.
REPAIR_BUFFERS_DATABASE ?= $(TOP_RECORD_RESULTS)/6_final.odb
REPAIR_BUFFERS_WORK     ?= $(TOP_WORK)/repair_buffers
REPAIR_BUFFERS_BOUND    := $(shell sed -n 's/^export REPAIR_MAX_WIRE_LENGTH *= *//p' $(TOP_CONFIG))
REPAIR_BUFFERS_MASTER   := $(shell sed -n 's/^export PARTITION_MASTER *= *//p' $(TOP_CONFIG))

repair_buffers = openroad -python -no_splash -threads 1 -exit $(TOP_ROOT)/scripts/repair_buffers.py \
  --odb $(1) --table $(2)/repair_groups.tsv --kinds $(2)/repair_kinds.tsv \
  --max-wire-length $(REPAIR_BUFFERS_BOUND) --partition-master $(REPAIR_BUFFERS_MASTER)

.PHONY: top-repair-buffers top-repair-buffers-test

top-repair-buffers:
	@mkdir -p $(REPAIR_BUFFERS_WORK)
	$(call repair_buffers,$(REPAIR_BUFFERS_DATABASE),$(REPAIR_BUFFERS_WORK)) 2>&1 \
	  | tee $(REPAIR_BUFFERS_WORK)/repair_buffers.log; exit $${PIPESTATUS[0]}

# The report must fail on a copy of the database cut short and on a
# missing one
REPAIR_BUFFERS_BROKEN = $(REPAIR_BUFFERS_WORK)/broken

top-repair-buffers-test:
	rm -rf $(REPAIR_BUFFERS_BROKEN)
	mkdir -p $(REPAIR_BUFFERS_BROKEN)
	head -c 1000000 $(REPAIR_BUFFERS_DATABASE) > $(REPAIR_BUFFERS_BROKEN)/cut.odb
	@if $(call repair_buffers,$(REPAIR_BUFFERS_BROKEN)/cut.odb,$(REPAIR_BUFFERS_BROKEN)) \
	  > $(REPAIR_BUFFERS_BROKEN)/cut.log 2>&1; then \
	  echo "repair_buffers read a database cut short"; exit 1; \
	fi
	@grep -q '^FAIL repair_buffers .*/cut.odb cannot be read' $(REPAIR_BUFFERS_BROKEN)/cut.log
	@if $(call repair_buffers,$(REPAIR_BUFFERS_BROKEN)/missing.odb,$(REPAIR_BUFFERS_BROKEN)) \
	  > $(REPAIR_BUFFERS_BROKEN)/missing.log 2>&1; then \
	  echo "repair_buffers read a missing database"; exit 1; \
	fi
	@grep -q '^FAIL repair_buffers .*/missing.odb not found' $(REPAIR_BUFFERS_BROKEN)/missing.log
	@echo "repair_buffers failed the cut and the missing database as it should"

# ------------------------------------------------------------------------------
# faial_rake picture
# ------------------------------------------------------------------------------

TOP_MACROS := $(filter RM_IHPSG13_%,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" $(TOP_ROOT)/designs/faial_rake.json))
TOP_LEFS   := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
  $(ABSTRACT_WORK)/rake_cluster.lef

top_space := $(subst ,, )
top_comma := ,

# Cells are coloured by these units in this order, and every other cell in
# one more colour
TOP_UNITS := u_sample_in u_agc u_capture u_profile u_axi u_packet_ctrl u_clock u_combiner u_dfe

top_image = klayout -zz -r $(TOP_ROOT)/flow/common/layout_image.py -rd layout=$(1) \
  -rd lefs=$(subst $(top_space),$(top_comma),$(strip $(TOP_LEFS))) -rd image=$(2) -rd size=1200x540 \
  -rd units=$(subst $(top_space),$(top_comma),$(TOP_UNITS))

$(TOP_REPORTS)/3_place.png: $(TOP_STAMPS)/detail_place.done $(TOP_ROOT)/flow/common/layout_image.py
	rm -f $(TOP_RESULTS)/3_place.odb.def
	$(TOP_ORFS) 3_place.odb.def
	$(call top_image,$(TOP_RESULTS)/3_place.odb.def,$@)

$(TOP_REPORTS)/6_final.png: $(TOP_RECORD_DONE) $(TOP_ROOT)/flow/common/layout_image.py
	$(call top_image,$(TOP_RECORD_RESULTS)/6_final.def,$@)

.PHONY: top-image top-final-image top-all top-clean
top-image:       $(TOP_REPORTS)/3_place.png
top-final-image: $(TOP_REPORTS)/6_final.png
top-all: top-place top-check-floorplan top-early top-image

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects \
	  $(TOP_STAMPS) $(TOP_WORK)/broken $(TOP_WORK)/signoff_early $(ABSTRACT_WORK)
