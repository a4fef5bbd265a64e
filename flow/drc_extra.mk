# ==============================================================================
# drc_extra.mk
# Extra DRC rules and metal density runs of both levels
# ==============================================================================

# Both targets run the drc check alone, on copies of the levels' sign-off
# configurations that build/ holds. Each copy keeps its level's file name,
# and with it the level's name in the run. They judge the databases that
# build/ holds and rebuild nothing.
VARIANT_WORK  := build/signoff_variants
VARIANT_CORES := 4

# Copy of level $(1)'s configuration into folder $(2) of the variants, with
# the settings $(3)
variant_config = python3 scripts/config_copy.py signoff/$(1).toml $(VARIANT_WORK)/$(2)/$(1).toml \
  $(foreach setting,$(3),--set $(setting)) && signoff validate $(VARIANT_WORK)/$(2)/$(1).toml

.PHONY: drc-extra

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
