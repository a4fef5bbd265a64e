# ==============================================================================
# flow.mk
# Partition implementation stages, rerun on changed inputs
# ==============================================================================

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_CORES := 4
FLOW_HOME  ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# rake_cluster
# ------------------------------------------------------------------------------

CLUSTER_CONFIG  := $(FLOW_ROOT)/flow/rake_cluster/config.mk
CLUSTER_WORK    := $(FLOW_ROOT)/build/rake_cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/ihp-sg13g2/rake_cluster/base
CLUSTER_REPORTS := $(CLUSTER_WORK)/reports/ihp-sg13g2/rake_cluster/base
CLUSTER_LOGS    := $(CLUSTER_WORK)/logs/ihp-sg13g2/rake_cluster/base
CLUSTER_STAMPS  := $(CLUSTER_WORK)/stamps

CLUSTER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_WORK) NUM_CORES=$(FLOW_CORES)

CLUSTER_RTL := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FLOW_ROOT)/designs/rake_cluster.json))

CLUSTER_SDC = $(FLOW_ROOT)/constraints/rake_cluster/func.sdc $(FLOW_ROOT)/flow/rake_cluster/flow_constraints.tcl

CLUSTER_SYNTH_INPUTS = $(FLOW_ROOT)/designs/rake_cluster.json $(CLUSTER_RTL) $(CLUSTER_CONFIG) $(CLUSTER_SDC)

CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_RESULTS)/1_synth.sdc $(CLUSTER_CONFIG) \
  $(addprefix $(FLOW_ROOT)/flow/rake_cluster/,floorplan.tcl macros.tcl tapcell.tcl pdn.tcl) \
  $(addprefix $(FLOW_ROOT)/flow/common/,make_tracks.tcl fastroute.tcl)

CLUSTER_GLOBAL_PLACE_INPUTS = $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_RESULTS)/2_floorplan.sdc $(CLUSTER_CONFIG) \
  $(addprefix $(FLOW_ROOT)/flow/rake_cluster/,pins.tcl global_place.tcl) $(addprefix $(FLOW_ROOT)/flow/common/,spare_cells.tcl port_diodes.tcl)

CLUSTER_DETAIL_PLACE_INPUTS = $(CLUSTER_RESULTS)/3_3_place_gp.odb $(CLUSTER_RESULTS)/2_floorplan.sdc $(CLUSTER_CONFIG) \
  $(addprefix $(FLOW_ROOT)/flow/common/,resize.tcl detail_place.tcl)

CLUSTER_CTS_INPUTS = $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_RESULTS)/3_place.sdc $(CLUSTER_CONFIG) \
  $(FLOW_ROOT)/flow/common/post_cts.tcl $(CLUSTER_SDC)

CLUSTER_GLOBAL_ROUTE_INPUTS = $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_RESULTS)/4_cts.sdc $(CLUSTER_CONFIG) \
  $(FLOW_ROOT)/flow/rake_cluster/global_route.tcl \
  $(addprefix $(FLOW_ROOT)/flow/common/,fastroute.tcl global_route_antennas.tcl memory_diodes.tcl port_diode_nets.tcl)

# The tools' versions count as inputs too
FLOW_TOOLS = { yosys -V; openroad -version; } 2>/dev/null

# A stage's stamp holds the hash of its inputs' content and changes only when
# that does. Its time then drives make, so that touching a file without
# changing it reruns nothing. A missing result forces a new stamp. The new
# hash is written under the shell's process id, so that two makes that
# share a stage can run at once.
define stage_stamp
	@mkdir -p $(CLUSTER_STAMPS)
	@{ sha256sum $(1); $(FLOW_TOOLS); } | sha256sum > $@.$$$$; \
	if [ -f $(2) ] && cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: flow-force
flow-force:

$(CLUSTER_STAMPS)/synth.inputs: flow-force
	$(call stage_stamp,$(CLUSTER_SYNTH_INPUTS),$(CLUSTER_RESULTS)/1_synth.odb)

$(CLUSTER_STAMPS)/synth.done: $(CLUSTER_STAMPS)/synth.inputs
	$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

$(CLUSTER_STAMPS)/floorplan.inputs: $(CLUSTER_STAMPS)/synth.done flow-force
	$(call stage_stamp,$(CLUSTER_FLOORPLAN_INPUTS),$(CLUSTER_RESULTS)/2_floorplan.odb)

$(CLUSTER_STAMPS)/floorplan.done: $(CLUSTER_STAMPS)/floorplan.inputs
	$(CLUSTER_ORFS) do-floorplan
	@touch $@

$(CLUSTER_STAMPS)/global_place.inputs: $(CLUSTER_STAMPS)/floorplan.done flow-force
	$(call stage_stamp,$(CLUSTER_GLOBAL_PLACE_INPUTS),$(CLUSTER_RESULTS)/3_3_place_gp.odb)

$(CLUSTER_STAMPS)/global_place.done: $(CLUSTER_STAMPS)/global_place.inputs
	$(CLUSTER_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(CLUSTER_STAMPS)/detail_place.inputs: $(CLUSTER_STAMPS)/global_place.done flow-force
	$(call stage_stamp,$(CLUSTER_DETAIL_PLACE_INPUTS),$(CLUSTER_RESULTS)/3_place.odb)

$(CLUSTER_STAMPS)/detail_place.done: $(CLUSTER_STAMPS)/detail_place.inputs
	$(CLUSTER_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

$(CLUSTER_STAMPS)/cts.inputs: $(CLUSTER_STAMPS)/detail_place.done flow-force
	$(call stage_stamp,$(CLUSTER_CTS_INPUTS),$(CLUSTER_RESULTS)/4_cts.odb)

$(CLUSTER_STAMPS)/cts.done: $(CLUSTER_STAMPS)/cts.inputs
	$(CLUSTER_ORFS) do-4_1_cts do-4_cts
	@touch $@

$(CLUSTER_STAMPS)/global_route.inputs: $(CLUSTER_STAMPS)/cts.done flow-force
	$(call stage_stamp,$(CLUSTER_GLOBAL_ROUTE_INPUTS),$(CLUSTER_RESULTS)/5_1_grt.odb)

$(CLUSTER_STAMPS)/global_route.done: $(CLUSTER_STAMPS)/global_route.inputs
	$(CLUSTER_ORFS) do-5_1_grt
	@touch $@

$(CLUSTER_STAMPS)/detail_route.inputs: $(CLUSTER_STAMPS)/global_route.done flow-force
	$(call stage_stamp,$(CLUSTER_RESULTS)/5_1_grt.odb $(CLUSTER_CONFIG),$(CLUSTER_RESULTS)/5_route.odb)

$(CLUSTER_STAMPS)/detail_route.done: $(CLUSTER_STAMPS)/detail_route.inputs
	$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(CLUSTER_STAMPS)/final.inputs: $(CLUSTER_STAMPS)/detail_route.done flow-force
	$(call stage_stamp,$(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_CONFIG),$(CLUSTER_RESULTS)/6_final.gds)

$(CLUSTER_STAMPS)/final.done: $(CLUSTER_STAMPS)/final.inputs
	$(CLUSTER_ORFS) do-finish do-gds
	@touch $@

.PHONY: cluster-synth cluster-floorplan cluster-global-place cluster-place cluster-cts cluster-grt cluster-route cluster-final
cluster-synth:        $(CLUSTER_STAMPS)/synth.done
cluster-floorplan:    $(CLUSTER_STAMPS)/floorplan.done
cluster-global-place: $(CLUSTER_STAMPS)/global_place.done
cluster-place:        $(CLUSTER_STAMPS)/detail_place.done
cluster-cts:          $(CLUSTER_STAMPS)/cts.done
cluster-grt:          $(CLUSTER_STAMPS)/global_route.done
cluster-route:        $(CLUSTER_STAMPS)/detail_route.done
cluster-final:        $(CLUSTER_STAMPS)/final.done

# ------------------------------------------------------------------------------
# rake_cluster checks
# ------------------------------------------------------------------------------

CLUSTER_CHECK_RUN = $(CLUSTER_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl

# The CI fast path stops after global placement and fails on an unconstrained
# endpoint, a name that matches nothing, an illegal macro or a loose supply
.PHONY: cluster-global-check
cluster-global-check: $(CLUSTER_STAMPS)/global_place.done
	@! grep -E 'WARNING STA-[0-9]+\] (port|pin|net|instance|clock) .* not found|no valid objects' \
	  $(CLUSTER_LOGS)/1_synth.log $(CLUSTER_LOGS)/2_*.log $(CLUSTER_LOGS)/3_[123]_*.log
	@for mode in func shift; do \
	  CHECK_ODB=$(CLUSTER_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(FLOW_ROOT)/constraints/rake_cluster/$$mode.sdc \
	    $(CLUSTER_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode || exit 1; \
	done

.PHONY: cluster-check-floorplan
cluster-check-floorplan: $(CLUSTER_STAMPS)/detail_place.done
	$(CLUSTER_CHECK_RUN) RUN_LOG_NAME_STEM=check_floorplan

# The check must fail on a copy with bank 2 turned and edge to edge on bank
# 1, a pin on the south edge and its spare cells deleted but one, which is
# out of its grid cell
.PHONY: cluster-check-floorplan-test
cluster-check-floorplan-test: $(CLUSTER_STAMPS)/detail_place.done
	rm -rf $(CLUSTER_WORK)/broken
	CHECK_SOURCE=$(CLUSTER_RESULTS) CHECK_RESULTS=$(CLUSTER_WORK)/broken \
	  $(CLUSTER_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/break_floorplan.tcl RUN_LOG_NAME_STEM=break_floorplan
	@if CHECK_RESULTS=$(CLUSTER_WORK)/broken $(CLUSTER_CHECK_RUN) RUN_LOG_NAME_STEM=check_floorplan_broken; then \
	  echo "check_floorplan passed the broken copy"; exit 1; \
	fi
	@grep -q '^FAIL orientation' $(CLUSTER_LOGS)/check_floorplan_broken.log
	@grep -q '^FAIL stack .*bank 2 0.00 um above bank 1' $(CLUSTER_LOGS)/check_floorplan_broken.log
	@grep -q '^FAIL pins .*sum_slot0\[0\] on south' $(CLUSTER_LOGS)/check_floorplan_broken.log
	@grep -q '^FAIL spare_cells .* in 1 of 16 clusters' $(CLUSTER_LOGS)/check_floorplan_broken.log
	@grep -q '^FAIL spare_spread .*1 outside .*spare_r0_c0_nand2' $(CLUSTER_LOGS)/check_floorplan_broken.log
	@echo "check_floorplan failed the broken copy as it should"

.PHONY: cluster-early
cluster-early: $(CLUSTER_STAMPS)/detail_place.done
	cd $(FLOW_ROOT) && signoff run signoff/rake_cluster.toml --early $(CLUSTER_RESULTS)/3_place.odb \
	  --out $(CLUSTER_WORK)/signoff_early -j $(FLOW_CORES)

# ------------------------------------------------------------------------------
# rake_cluster picture
# ------------------------------------------------------------------------------

CLUSTER_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(CLUSTER_REPORTS)/3_place.png: $(CLUSTER_STAMPS)/detail_place.done $(FLOW_ROOT)/flow/common/layout_image.py
	rm -f $(CLUSTER_RESULTS)/3_place.odb.def
	$(CLUSTER_ORFS) 3_place.odb.def
	klayout -zz -r $(FLOW_ROOT)/flow/common/layout_image.py -rd layout=$(CLUSTER_RESULTS)/3_place.odb.def \
	  -rd lefs=$(CLUSTER_LEFS) -rd image=$@

# Close-up of the routed partition's west end of the gap between banks 1
# and 2, which the floorplan puts at 355.28 to 357.28 um
$(CLUSTER_REPORTS)/6_final_bank_gap.png: $(CLUSTER_STAMPS)/final.done $(FLOW_ROOT)/scripts/bank_gap_image.py
	$(or $(PYTHON_EXE),python3) $(FLOW_ROOT)/scripts/bank_gap_image.py $(CLUSTER_RESULTS)/6_final.gds $@ --box 0 348 40 364

.PHONY: cluster-image cluster-gap-image cluster-all cluster-clean
cluster-image: $(CLUSTER_REPORTS)/3_place.png
cluster-gap-image: $(CLUSTER_REPORTS)/6_final_bank_gap.png
cluster-all: cluster-place cluster-check-floorplan cluster-early cluster-image

cluster-clean:
	rm -rf $(CLUSTER_WORK)/results $(CLUSTER_WORK)/logs $(CLUSTER_WORK)/reports $(CLUSTER_WORK)/objects \
	  $(CLUSTER_STAMPS) $(CLUSTER_WORK)/broken $(CLUSTER_WORK)/signoff_early
