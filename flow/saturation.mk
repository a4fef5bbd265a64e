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
