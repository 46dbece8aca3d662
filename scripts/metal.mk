# Release 1.5: a read error takes the next frame's reference away, as a metal-only change of release 1.4's top

# Release 1.3's sources (those of release 1.4) with the patches in eco/metal applied on top
METAL_DIR = $(BUILD_DIR)/billow_metal
METAL_SRC = $(METAL_DIR)/src
METAL_DIGESTS = $(METAL_DIR)/digests
METAL_PATCHES = $(sort $(wildcard $(ROOT)/eco/metal/*.patch))
METAL_SOURCES = $(addprefix $(METAL_SRC)/rtl/,$(notdir $(RTL_FILES)))

$(METAL_DIGESTS)/src.sha256: DIGEST_INPUTS = $(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES) \
  $(sort $(shell cd $(ROOT) && find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))

$(METAL_SRC)/applied: $(METAL_DIGESTS)/src.sha256
	@echo "== release 1.5 sources"
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cd $(ROOT) && cp -a $(ECO_COPIED) $(METAL_SRC)/
	find $(METAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(METAL_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	cp $< $@

.PHONY: metal-src
metal-src: $(METAL_SRC)/applied
