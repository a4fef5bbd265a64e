# ==============================================================================
# saturation.mk
# Release 1.3 sources, synthesis and metal-only ECO of the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The frozen RTL and bench stay as they are, and the change is a patch that
# is applied to a copy. Files are replaced only where their content changes,
# so that later stages see the dates of real changes alone.
SATURATION_PATCHES := $(wildcard $(TOP_ROOT)/eco/saturation/*.patch)
SATURATION_SOURCES := $(TOP_ROOT)/build/eco/saturation

.PHONY: eco-sources
eco-sources:
	@rm -rf $(SATURATION_SOURCES).new
	@mkdir -p $(SATURATION_SOURCES).new
	@cp -r $(TOP_ROOT)/rtl $(TOP_ROOT)/tb $(SATURATION_SOURCES).new/
	@for patch in $(SATURATION_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(SATURATION_SOURCES).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(SATURATION_SOURCES)
	@rsync -rc --delete $(SATURATION_SOURCES).new/ $(SATURATION_SOURCES)/
	@rm -rf $(SATURATION_SOURCES).new

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The netlist that sign-off's equivalence check holds the ECO'd top to. It
# is never placed, since release 1.3's layout is the ECO on release 1.2.
SATURATION_DESIGN := $(TOP_ROOT)/designs/faial_rake_saturation.json
SATURATION_RTL     = $(addprefix $(TOP_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(SATURATION_DESIGN)))
SATURATION_SYNTH  := $(TOP_WORK)/results/ihp-sg13g2/faial_rake/saturation_synth

$(TOP_STAMPS)/saturation_synth.inputs: eco-sources $(ABSTRACT_STAMPS)/abstract.done flow-force
	$(call top_stamp,$(SATURATION_RTL) $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS),$(SATURATION_SYNTH)/1_2_yosys.v)

$(TOP_STAMPS)/saturation_synth.done: $(TOP_STAMPS)/saturation_synth.inputs
	$(TOP_ORFS) FLOW_VARIANT=saturation_synth DESIGN_JSON=$(SATURATION_DESIGN) do-yosys-canonicalize do-yosys
	@touch $@

.PHONY: saturation-synth
saturation-synth: $(TOP_STAMPS)/saturation_synth.done

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

# The routed top of release 1.2 takes the spare cell patch as flow variant
# saturation, the top's database of record of release 1.3. A first
# session routes the changed nets alone with every other net held as special
# wiring, and a second one writes their wiring onto the release database,
# whose other wires stay as they are. Metal2 and Metal3 serve, so that the
# upper masks stay unchanged.
SATURATION_PATCH  := $(TOP_ROOT)/eco/saturation/patch.tcl
SATURATION_WORK   := $(TOP_WORK)/saturation_route
SATURATION_LAYERS := Metal2 Metal3
SATURATION_HOOKS   = $(addprefix $(TOP_HOOKS)/,spare_patch.tcl spare_wires.tcl spare_route_held.tcl spare_route.tcl)

SATURATION_ENV = SPARE_ROUTE_HOOKS=$(TOP_HOOKS) SPARE_ROUTE_SOURCE=$(TOP_ECO_RESULTS) \
  SPARE_ROUTE_PATCH=$(SATURATION_PATCH) SPARE_ROUTE_WORK=$(SATURATION_WORK)

$(TOP_STAMPS)/saturation.inputs: $(TOP_STAMPS)/eco.done flow-force
	$(call top_stamp,$(addprefix $(TOP_ECO_RESULTS)/6_final.,odb def sdc) $(SATURATION_PATCH) $(SATURATION_HOOKS) \
	  $(TOP_CONFIG),$(TOP_RECORD_RESULTS)/6_final.gds,$(SATURATION_LAYERS))

$(TOP_STAMPS)/saturation.done: $(TOP_STAMPS)/saturation.inputs
	rm -rf $(TOP_RECORD_RESULTS) $(SATURATION_WORK)
	$(TOP_ORFS) FLOW_VARIANT=saturation run RUN_SCRIPT=$(TOP_HOOKS)/spare_route_held.tcl \
	  RUN_LOG_NAME_STEM=6_saturation_held $(SATURATION_ENV) SPARE_ROUTE_LAYERS="$(SATURATION_LAYERS)"
	$(TOP_ORFS) FLOW_VARIANT=saturation run RUN_SCRIPT=$(TOP_HOOKS)/spare_route.tcl \
	  RUN_LOG_NAME_STEM=6_saturation_route $(SATURATION_ENV)
	@test -f $(TOP_RECORD_RESULTS)/5_route.odb || { echo "the saturation ECO wrote no database"; exit 1; }
	$(TOP_ORFS) FLOW_VARIANT=saturation do-finish do-gds
	@touch $@

.PHONY: top-saturation
top-saturation: $(TOP_STAMPS)/saturation.done

# ------------------------------------------------------------------------------
# Changed masks and wires
# ------------------------------------------------------------------------------

# The GDS of the ECO against release 1.2's, layer by layer, and the DEF's
# cells, ports, supplies and wires net by net. Each fails on a held layer,
# cell or net that changed.
MASKS_WORK := $(TOP_ROOT)/build/saturation_masks
MASKS_TECH := $(TOP_PLATFORM)/lef/sg13g2_tech.lef

.PHONY: saturation-masks saturation-masks-test

saturation-masks: $(TOP_RECORD_DONE)
	@mkdir -p $(MASKS_WORK)
	$(LAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(TOP_ECO_RESULTS)/6_final.gds --after $(TOP_RECORD_RESULTS)/6_final.gds \
	  | tee $(MASKS_WORK)/masks.txt; exit $${PIPESTATUS[0]}
	python3 scripts/def_route_diff.py --before $(TOP_ECO_RESULTS)/6_final.def --after $(TOP_RECORD_RESULTS)/6_final.def \
	  --tech-lef $(MASKS_TECH) --patch $(SATURATION_PATCH) | tee $(MASKS_WORK)/nets.txt; exit $${PIPESTATUS[0]}

# Both must fail on copies of the ECO with one TopMetal2 shape moved and
# with one held net's first routed point moved
saturation-masks-test: $(TOP_RECORD_DONE)
	@mkdir -p $(MASKS_WORK)/broken
	$(LAYOUT_PYTHON) scripts/break_gds_layer.py --gds $(TOP_RECORD_RESULTS)/6_final.gds --out $(MASKS_WORK)/broken/top_metal2.gds
	@if $(LAYOUT_PYTHON) scripts/gds_layer_diff.py --before $(TOP_ECO_RESULTS)/6_final.gds \
	  --after $(MASKS_WORK)/broken/top_metal2.gds > $(MASKS_WORK)/broken/masks.log 2>&1; then \
	  cat $(MASKS_WORK)/broken/masks.log; echo "gds_layer_diff passed a moved TopMetal2 shape"; exit 1; \
	fi
	@grep -q '^FAIL gds_layer_diff .*TopMetal2' $(MASKS_WORK)/broken/masks.log
	python3 scripts/break_def_route.py --def $(TOP_RECORD_RESULTS)/6_final.def --net clk_bb_trunk_root \
	  --out $(MASKS_WORK)/broken/held_net.def
	@if python3 scripts/def_route_diff.py --before $(TOP_ECO_RESULTS)/6_final.def --after $(MASKS_WORK)/broken/held_net.def \
	  --tech-lef $(MASKS_TECH) --patch $(SATURATION_PATCH) > $(MASKS_WORK)/broken/nets.log 2>&1; then \
	  cat $(MASKS_WORK)/broken/nets.log; echo "def_route_diff passed a moved held net"; exit 1; \
	fi
	@grep -q '^FAIL def_route_diff .*1 nets outside the patch changed their wiring' $(MASKS_WORK)/broken/nets.log
	@grep -q '^  held net moved: clk_bb_trunk_root' $(MASKS_WORK)/broken/nets.log
	@echo "gds_layer_diff and def_route_diff failed the broken copies as they should"

# ------------------------------------------------------------------------------
# Paths through the patch
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, on sign-off's netlist
# and parasitics of the top, in one session a corner
PATHS_WORK := $(TOP_ROOT)/build/saturation_paths

saturation_paths = PATHS_CORNER=$(1) PATHS_NETLIST=$(TOP_ROOT)/build/signoff/faial_rake/layout/final.v \
  PATHS_SPEF=$(TOP_ROOT)/build/signoff/faial_rake/parasitics/$(2).spef PATHS_VIEWS=$(ABSTRACT_WORK) \
  PATHS_PATCH=$(3) PATHS_SDC=$(TOP_ROOT)/constraints/faial_rake/func.sdc \
  sta -no_splash -threads 4 -exit $(TOP_ROOT)/scripts/saturation_paths.tcl

.PHONY: saturation-paths saturation-paths-test

saturation-paths:
	@mkdir -p $(PATHS_WORK)
	$(call saturation_paths,slow,slow_1p08V_125C,$(SATURATION_PATCH)) 2>&1 | grep -v '^Warning' \
	  | tee $(PATHS_WORK)/setup_slow.txt; exit $${PIPESTATUS[0]}
	$(call saturation_paths,fast,fast_1p32V_m40C,$(SATURATION_PATCH)) 2>&1 | grep -v '^Warning' \
	  | tee $(PATHS_WORK)/hold_fast.txt; exit $${PIPESTATUS[0]}

# The report must fail on a patch that names a spare cell which the ECO
# left unconnected, since no path passes it
saturation-paths-test:
	@mkdir -p $(PATHS_WORK)
	{ cat $(SATURATION_PATCH); echo "reconnect spare_r0_c0_nand2/A u_agc/_0168_"; } > $(PATHS_WORK)/unused_spare.tcl
	@if $(call saturation_paths,slow,slow_1p08V_125C,$(PATHS_WORK)/unused_spare.tcl) > $(PATHS_WORK)/unused_spare.log 2>&1; then \
	  echo "saturation_paths passed a patch with an unconnected spare"; exit 1; \
	fi
	@grep -q '^FAIL spare_r0_c0_nand2/Y .*no timed path' $(PATHS_WORK)/unused_spare.log
	@echo "saturation_paths failed the patch with an unconnected spare as it should"

# ------------------------------------------------------------------------------
# Spares used and left
# ------------------------------------------------------------------------------

# On the ECO'd top, the spares that the patch names must drive a pin and
# every other spare must stay tied and open
SPARES_WORK := $(TOP_ROOT)/build/saturation_spares

spare_use = SPARE_DATABASE=$(1) SPARE_PATCH=$(2) \
  openroad -no_init -no_splash -threads 1 -exit $(TOP_ROOT)/scripts/check_spare_use.tcl

.PHONY: saturation-spares saturation-spares-test

saturation-spares: $(TOP_RECORD_DONE)
	@mkdir -p $(SPARES_WORK)
	$(call spare_use,$(TOP_RECORD_RESULTS)/6_final.odb,$(SATURATION_PATCH)) 2>&1 | tee $(SPARES_WORK)/spare_use.log; \
	  exit $${PIPESTATUS[0]}
	@grep -q '^PASS spare_use' $(SPARES_WORK)/spare_use.log

# The check must fail on release 1.2's top, where the patch's spares drive
# nothing, and on a patch that leaves out a spare which the ECO connected
saturation-spares-test: $(TOP_RECORD_DONE)
	@mkdir -p $(SPARES_WORK)
	@if $(call spare_use,$(TOP_ECO_RESULTS)/6_final.odb,$(SATURATION_PATCH)) > $(SPARES_WORK)/base.log 2>&1 \
	  && ! grep -q '^FAIL' $(SPARES_WORK)/base.log; then \
	  echo "check_spare_use passed the unpatched top"; exit 1; \
	fi
	@grep -q '^FAIL spare_use 14 faults: .* is named by the patch but drives nothing' $(SPARES_WORK)/base.log
	grep -v 'spare_r1_c3_xor2' $(SATURATION_PATCH) > $(SPARES_WORK)/without_xor2.tcl
	@if $(call spare_use,$(TOP_RECORD_RESULTS)/6_final.odb,$(SPARES_WORK)/without_xor2.tcl) > $(SPARES_WORK)/without_xor2.log 2>&1 \
	  && ! grep -q '^FAIL' $(SPARES_WORK)/without_xor2.log; then \
	  echo "check_spare_use passed a patch without the xor2"; exit 1; \
	fi
	@grep -q '^FAIL spare_use .*spare_r1_c3_xor2 is connected but not named' $(SPARES_WORK)/without_xor2.log
	@echo "check_spare_use failed the unpatched top and the short patch as it should"
