# Trial of a metal-only change through release 1.4's spares (make spare-metal-trial)
#
# A change that no release carries (eco/spare_trial) is made in the routed slice of release 1.4 with two of its
# spares, in a flow variant of its own, and checked: no cell added, removed, moved or resized, no base layer of the
# GDS changed, the router clean, the netlist proved equal to the changed RTL and different from release 1.4's, and
# the slice's timing at each corner. Nothing here feeds a release or the hand-off.

METAL_TRIAL_DIR = $(BUILD_DIR)/metal_trial
METAL_TRIAL_SRC = $(METAL_TRIAL_DIR)/src
METAL_TRIAL_DIGESTS = $(METAL_TRIAL_DIR)/digests
METAL_TRIAL_PATCHES = $(sort $(wildcard $(ROOT)/eco/spare_trial/*.patch))
METAL_TRIAL_CHANGE = $(ROOT)/eco/spare_trial/response_start.tcl
METAL_TRIAL_VARIANT = metal_trial
METAL_TRIAL_THREADS ?= 8

$(METAL_TRIAL_DIGESTS)/src.sha256: DIGEST_INPUTS = $(ECO_PATCHES) $(LP_PATCHES) $(METAL_TRIAL_PATCHES) \
  $(sort $(shell cd $(ROOT) && find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))

# Release 1.3's sources (those of release 1.4) with the trial's change
$(METAL_TRIAL_SRC)/applied: $(METAL_TRIAL_DIGESTS)/src.sha256
	@echo "== sources of the spare trial"
	rm -rf $(METAL_TRIAL_SRC)
	mkdir -p $(METAL_TRIAL_SRC)
	cd $(ROOT) && cp -a $(ECO_COPIED) $(METAL_TRIAL_SRC)/
	find $(METAL_TRIAL_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(METAL_TRIAL_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(METAL_TRIAL_SRC) -p1 --forward --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	cp $< $@

ifeq ($(GRADE),$(SPARE_NAME))
METAL_TRIAL_RESULTS = $(SLICE_DIR)/results/asap7/billow_slice/$(METAL_TRIAL_VARIANT)
METAL_TRIAL_LOGS = $(SLICE_DIR)/logs/asap7/billow_slice/$(METAL_TRIAL_VARIANT)
METAL_TRIAL_REPORTS = $(SLICE_DIR)/reports/asap7/billow_slice/$(METAL_TRIAL_VARIANT)
orfs_slice_trial = $(orfs_slice_routed) FLOW_VARIANT=$(METAL_TRIAL_VARIANT) NUM_CORES=$(METAL_TRIAL_THREADS)

$(METAL_TRIAL_DIGESTS)/layout.sha256: DIGEST_INPUTS = $(FLOW_ROOT)/flow/spare_change.tcl $(METAL_TRIAL_CHANGE) \
  $(FINAL_SCRIPTS_COMMON)

# The change on the routed slice, its GDS, and its timing on extracted wires at each corner
$(METAL_TRIAL_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.gds $(METAL_TRIAL_DIGESTS)/layout.sha256
	@echo "== metal-only change of the release 1.4 slice"
	rm -rf $(METAL_TRIAL_RESULTS) $(METAL_TRIAL_LOGS) $(METAL_TRIAL_REPORTS)
	mkdir -p $(METAL_TRIAL_RESULTS)
	$(orfs_slice_trial) run RUN_SCRIPT=$(FLOW_ROOT)/flow/spare_change.tcl RUN_LOG_NAME_STEM=7_spare_change \
	  SPARE_SOURCE_VARIANT=base SPARE_CHANGE_TCL=$(METAL_TRIAL_CHANGE)
	test -s $(METAL_TRIAL_RESULTS)/6_final.def || { echo "FAIL: the change wrote no layout"; exit 1; }
	$(orfs_slice_trial) do-gds
	$(orfs_slice_trial) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_report_final
	$(call report_corners,$(orfs_slice) FLOW_VARIANT=$(METAL_TRIAL_VARIANT) NUM_CORES=$(METAL_TRIAL_THREADS))

.PHONY: metal-trial-layout metal-trial-changes metal-trial-layers metal-trial-layers-fault
.PHONY: metal-trial-equiv metal-trial
metal-trial-layout: $(METAL_TRIAL_RESULTS)/6_final.gds

# Cells, ports and nets against release 1.4's slice: no cell may differ, fill and taps included
metal-trial-changes: $(METAL_TRIAL_RESULTS)/6_final.gds
	@echo "== change list of the spare trial"
	$(PYTHON) $(FLOW_ROOT)/scripts/eco_changes.py --start $(SLICE_RESULTS)/6_final.def \
	  --final $(METAL_TRIAL_RESULTS)/6_final.def --out $(METAL_TRIAL_DIR)/changes.txt --metal-only \
	  --before-name "release 1.4"

# The GDS's layers below the first metal against release 1.4's, and once against release 1.3's slice, whose cells
# stand elsewhere, so that the comparison is seen to fail
base_layers = $(KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/base_layers.py --top billow_slice
metal-trial-layers: $(METAL_TRIAL_RESULTS)/6_final.gds
	@echo "== base layers of the spare trial"
	$(base_layers) --before $(SLICE_RESULTS)/6_final.gds --after $<

metal-trial-layers-fault: $(METAL_TRIAL_RESULTS)/6_final.gds
	@echo "== base layers of the spare trial against release 1.3's slice"
	$(MAKE) --no-print-directory GRADE=$(LP_NAME) gds-slice
	test -s $(BUILD_DIR)/billow_slice_lp/results/asap7/billow_slice/base/6_final.gds || \
	  { echo "FAIL: no GDS of release 1.3's slice to compare with"; exit 1; }
	if $(base_layers) --before $(BUILD_DIR)/billow_slice_lp/results/asap7/billow_slice/base/6_final.gds \
	    --after $<; then echo "FAIL: the comparison passed another placement"; exit 1; fi
	@echo "== the comparison failed on release 1.3's slice, as it should"

# The changed RTL is synthesized as the slice was, in a folder of its own, only for the stages that guide the proof.
# The inner make builds the same path with the flow's own rule, so this rule stands only in the outer one.
METAL_TRIAL_SYNTH_DIR = $(METAL_TRIAL_DIR)/slice
METAL_TRIAL_SYNTH = $(METAL_TRIAL_SYNTH_DIR)/synth/billow_slice.v
ifndef METAL_TRIAL_INNER
$(METAL_TRIAL_SYNTH): $(METAL_TRIAL_SRC)/applied FORCE
	$(MAKE) --no-print-directory GRADE=$(SPARE_NAME) METAL_TRIAL_INNER=1 SLICE_DIR=$(METAL_TRIAL_SYNTH_DIR) \
	  SLICE_SOURCES="$(addprefix $(METAL_TRIAL_SRC)/rtl/,$(notdir $(RTL_FILES)))" $@
endif

# The changed netlist is proved equal to the changed RTL, and found different from release 1.4's RTL
EQUIV_TRIAL_SOURCES = $(addprefix $(METAL_TRIAL_SRC)/rtl/,$(notdir $(EQUIV_SLICE_SOURCES)))
metal-trial-equiv: $(METAL_TRIAL_RESULTS)/6_final.gds $(METAL_TRIAL_SYNTH) $(LP_SRC)/applied
	@echo "== equivalence of the spare trial with the changed RTL"
	$(call equiv_slice,$(METAL_TRIAL_DIR)/equiv,equivalent,$(METAL_TRIAL_RESULTS)/6_final.v,$(EQUIV_TRIAL_SOURCES),,$(METAL_TRIAL_SYNTH_DIR)/synth/stages/gating)
	@echo "== equivalence of the spare trial with release 1.4's RTL"
	$(call equiv_slice,$(METAL_TRIAL_DIR)/equiv_before,different,$(METAL_TRIAL_RESULTS)/6_final.v,,0)

# Picture of the change, with the nets whose pins changed, the two spares and the changed register highlighted
METAL_TRIAL_IMAGE ?= $(ROOT)/doc/images/billow_slice_spare_trial.png
.PHONY: metal-trial-image
metal-trial-image: $(METAL_TRIAL_RESULTS)/6_final.gds metal-trial-changes
	rm -f $(METAL_TRIAL_IMAGE)
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(METAL_TRIAL_RESULTS)/6_final.def IMAGE_OUT=$(METAL_TRIAL_IMAGE) \
	  IMAGE_WIDTH=600 IMAGE_CHANGES=$(METAL_TRIAL_DIR)/changes.txt IMAGE_CELLS='spare_27_nand2_1 spare_27_inv_1 response_valid$$_SDFF_PP0_' \
	  IMAGE_LEFS="$(TECH_LEF_FILE) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef" \
	  $(IMAGE_EXE) -gui -no_splash $(ROOT)/flow/save_trial_image.tcl
	test -s $(METAL_TRIAL_IMAGE) || { echo "no picture of the trial written"; exit 1; }

# The sign-off command on the trial's layout and changed RTL, held to release 1.4's slice cell for cell
.PHONY: metal-trial-signoff
metal-trial-signoff: $(METAL_TRIAL_RESULTS)/6_final.gds $(METAL_TRIAL_SYNTH)
	$(SIGNOFF) run signoff/billow_slice_spare_trial.toml -j $(SIGNOFF_JOBS)

metal-trial: metal-trial-changes metal-trial-layers metal-trial-layers-fault metal-trial-equiv metal-trial-signoff
	@echo "== timing of the spare trial and of release 1.4's slice"
	grep -h "WNS\|failing endpoints\|violations" $(METAL_TRIAL_LOGS)/6_report_final.log
	grep -h "WNS\|failing endpoints\|violations" $(SLICE_DIR)/logs/asap7/billow_slice/base/6_report_final.log
endif
