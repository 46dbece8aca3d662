# Release 1.1 copy of the sources

# The release 1.0 files stay as they are. Release 1.1 is their copy under build/, with every patch in eco/
# applied in name order, so that make still rebuilds and signs off release 1.0 from the same checkout.
ECO_DIR = $(BUILD_DIR)/billow_top_eco
ECO_SRC = $(ECO_DIR)/src
ECO_DIGESTS = $(ECO_DIR)/digests
ECO_PATCHES = $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED = rtl tb model tests constraints

$(ECO_DIGESTS)/src.sha256: DIGEST_INPUTS = $(ECO_PATCHES) \
  $(sort $(shell cd $(ROOT) && find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))

# Copy the sources and apply the patches
$(ECO_SRC)/applied: $(ECO_DIGESTS)/src.sha256
	@echo "== release 1.1 sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp -a $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	cp $< $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied
