# =============================================================================
# eco.mk : patched RTL of the stateless revision
# =============================================================================

ECO_BUILD   ?= build/eco
ECO_PATCH   ?= eco/stateless.patch
ECO_RTL     := $(ECO_BUILD)/rtl
ECO_VERILOG := $(addprefix $(ECO_RTL)/,$(notdir $(sort $(wildcard rtl/*.v))))

.PHONY: eco-rtl

eco-rtl: $(ECO_BUILD)/rtl.stamp

# The patch is tried on a fresh copy first and taken only if every hunk
# lands where it was written. A hunk that needs an offset or fuzz means
# that the frozen RTL has moved, so it fails as well.
$(ECO_BUILD)/rtl.stamp: $(wildcard rtl/*.v) $(ECO_PATCH)
	rm -rf $(ECO_RTL) $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO_BUILD) --dry-run --batch --fuzz=0 < $(ECO_PATCH) > $(ECO_BUILD)/patch.txt \
	  || { cat $(ECO_BUILD)/patch.txt; rm -rf $(ECO_RTL); echo "eco: $(ECO_PATCH) does not apply to rtl/"; exit 1; }
	if grep -q '^Hunk' $(ECO_BUILD)/patch.txt; then \
	  cat $(ECO_BUILD)/patch.txt; rm -rf $(ECO_RTL); echo "eco: $(ECO_PATCH) applies only with offset or fuzz"; exit 1; \
	fi
	patch -p1 -d $(ECO_BUILD) --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@
