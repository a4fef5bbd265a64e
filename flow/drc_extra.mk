# ==============================================================================
# drc_extra.mk
# Extra DRC rules and metal density runs of both levels
# ==============================================================================

# Each copy keeps its level's file name, and with it the level's name in the
# run. The targets rebuild nothing and judge the databases that build/ holds.
VARIANT_WORK  := build/signoff_variants
VARIANT_CORES := 4

# Copy of level $(1)'s configuration into folder $(2) of the variants, with
# the settings $(3)
variant_config = python3 scripts/config_copy.py signoff/$(1).toml $(VARIANT_WORK)/$(2)/$(1).toml \
  $(foreach setting,$(3),--set $(setting)) && signoff validate $(VARIANT_WORK)/$(2)/$(1).toml

.PHONY: drc-extra density density-table-test

# ------------------------------------------------------------------------------
# Extra rules of the top
# ------------------------------------------------------------------------------

# The latch-up part LU.c and LU.c1 alone took 3 h 12 min on the previous top,
# past the 3 h time-out of a die over 1 mm2, so the time-outs are raised
# twelvefold
DRC_EXTRA_PATIENCE := 12
DRC_EXTRA_OUT      := build/signoff/top_drc_extra

drc-extra:
	$(call variant_config,faial_rake,drc_extra,patience=$(DRC_EXTRA_PATIENCE) decks.extra_rules=true)
	signoff run $(VARIANT_WORK)/drc_extra/faial_rake.toml --only drc -j $(VARIANT_CORES) --out $(DRC_EXTRA_OUT) \
	  | tee build/drc_extra_faial_rake.log; exit $${PIPESTATUS[0]}
	@grep -q -E '^PASS +drc ' build/drc_extra_faial_rake.log

# ------------------------------------------------------------------------------
# Metal density
# ------------------------------------------------------------------------------

# The kit's density deck runs beside the DRC decks inside the drc check. A
# block without fill breaks the minimum rules, so the check fails and
# signoff exits with 1, which is expected here. The table then judges the
# run, and only a rule over a maximum or another DRC marker fails it. An
# exit above 1 is a configuration that signoff could not read.
DENSITY_LEVELS   ?= $(LEVELS)
DENSITY_PATIENCE := 4
DENSITY_TABLE    := build/signoff/density_table.rst

density:
	@for level in $(DENSITY_LEVELS); do \
	  $(call variant_config,$$level,density,patience=$(DENSITY_PATIENCE) decks.density=true) || exit 1; \
	  rm -rf build/signoff/density_$$level; \
	  start=$$(date +%s); \
	  signoff run $(VARIANT_WORK)/density/$$level.toml --only drc -j $(VARIANT_CORES) --out build/signoff/density_$$level \
	    | tee build/density_$$level.log; \
	  status=$${PIPESTATUS[0]}; \
	  echo "density $$level $$(( $$(date +%s) - start )) s, signoff exit $$status" | tee -a build/density_$$level.log; \
	  [ $$status -le 1 ] || exit 1; \
	done
	python3 scripts/density_table.py $(foreach level,$(DENSITY_LEVELS),build/signoff/density_$(level)) \
	  | tee $(DENSITY_TABLE); exit $${PIPESTATUS[0]}

# The table must fail on the partition's run with one Metal2 window planted
# over the maximum, and on that run's log without its Density Report
DENSITY_TEST_RUN ?= build/signoff/density_rake_cluster
DENSITY_BROKEN   := build/signoff/density_broken

density-table-test:
	rm -rf $(DENSITY_BROKEN)
	python3 scripts/break_density.py $(DENSITY_TEST_RUN) $(DENSITY_BROKEN)/over_maximum --window M2Fil.k 80 75 max
	python3 scripts/break_density.py $(DENSITY_TEST_RUN) $(DENSITY_BROKEN)/cut_report --cut-report
	@python3 scripts/density_table.py $(DENSITY_BROKEN)/over_maximum > $(DENSITY_BROKEN)/over_maximum.log 2>&1; \
	  status=$$?; if [ $$status -ne 1 ]; then \
	  echo "density_table exited with $$status on a window over the maximum"; exit 1; \
	fi
	@grep -q '^FAIL density_table rake_cluster M2Fil.k Metal2: 1 window, worst 80.000% against max 75.00%' \
	  $(DENSITY_BROKEN)/over_maximum.log
	@grep -q '^density_table FAIL: rake_cluster 1 over a maximum' $(DENSITY_BROKEN)/over_maximum.log
	@python3 scripts/density_table.py $(DENSITY_BROKEN)/cut_report > $(DENSITY_BROKEN)/cut_report.log 2>&1; \
	  status=$$?; if [ $$status -ne 2 ]; then \
	  echo "density_table exited with $$status on a log without its Density Report"; exit 1; \
	fi
	@grep -q '^FAIL density_table .*/cut_report/drc/density.log has no Density Report section' \
	  $(DENSITY_BROKEN)/cut_report.log
	@echo "density_table failed the broken runs as it should"
