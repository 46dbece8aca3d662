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

# Any target of release 1.5's change is made on release 1.4's build: make metal-TARGET, such as metal-layout
metal-%:
	$(MAKE) GRADE=$(SPARE_NAME) metal_$*

ifeq ($(GRADE),$(SPARE_NAME))
METAL_VARIANT = metal
METAL_RESULTS = $(TOP_DIR)/results/asap7/billow_top/$(METAL_VARIANT)
METAL_LOGS = $(TOP_DIR)/logs/asap7/billow_top/$(METAL_VARIANT)
METAL_REPORTS = $(TOP_DIR)/reports/asap7/billow_top/$(METAL_VARIANT)
METAL_CHANGE = $(ROOT)/eco/metal/reference_error.tcl
METAL_THREADS ?= 8
orfs_top_metal = $(orfs_top_routed) FLOW_VARIANT=$(METAL_VARIANT) NUM_CORES=$(METAL_THREADS)

$(METAL_DIGESTS)/layout.sha256: DIGEST_INPUTS = $(FLOW_ROOT)/flow/spare_change.tcl $(METAL_CHANGE) \
  $(FINAL_SCRIPTS_COMMON)

# The change on release 1.4's final top, the database that its sign-off configuration reads after the timing ECO,
# with no new synthesis or placement
$(METAL_RESULTS)/6_final.gds: $(addprefix $(TOP_RESULTS)/7_eco.,odb sdc) $(METAL_DIGESTS)/layout.sha256
	@echo "== metal-only change of release 1.4's top"
	rm -rf $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	mkdir -p $(METAL_RESULTS)
	$(orfs_top_metal) run RUN_SCRIPT=$(FLOW_ROOT)/flow/spare_change.tcl RUN_LOG_NAME_STEM=8_metal \
	  SPARE_SOURCE_VARIANT=base SPARE_SOURCE_STAGE=7_eco SPARE_CHANGE_TCL=$(METAL_CHANGE)
	test -s $(METAL_RESULTS)/6_final.def || { echo "FAIL: the change wrote no layout"; exit 1; }
	$(orfs_top_metal) do-gds
	$(orfs_top_metal) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_report_final
	$(call report_corners,$(orfs_top) FLOW_VARIANT=$(METAL_VARIANT) NUM_CORES=$(METAL_THREADS))

# Assemble it with release 1.4's slice, as release 1.4's top was
METAL_ASSEMBLED_GDS = $(METAL_RESULTS)/6_final_assembled.gds
$(METAL_ASSEMBLED_GDS): $(METAL_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.odb $(TOP_DIGESTS)/assembled.sha256
	@echo "== assembled GDS of release 1.5's top"
	test -s $(SLICE_RESULTS)/6_final.gds || { echo "FAIL: no GDS of billow_slice"; exit 1; }
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/flow/assemble_gds.py --gds $< --block billow_slice \
	  --block-gds $(SLICE_RESULTS)/6_final.gds --out $(METAL_RESULTS)/6_final_assembled.new.gds
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/flow/check_assembly.py --gds $(METAL_RESULTS)/6_final_assembled.new.gds \
	  --top billow_top --block billow_slice --copies 4 --block-gds $(SLICE_RESULTS)/6_final.gds
	mv $(METAL_RESULTS)/6_final_assembled.new.gds $@

.PHONY: metal_layout metal_changes metal_layers metal_layers_fault metal_synth metal_equiv metal_checks
metal_layout: $(METAL_RESULTS)/6_final.gds $(METAL_ASSEMBLED_GDS)

# Cells, ports and nets against release 1.4's top: no cell may differ, fill and taps included
METAL_CHANGES = $(METAL_DIR)/changes.txt
metal_changes: $(METAL_RESULTS)/6_final.gds
	@echo "== change list of release 1.5"
	mkdir -p $(METAL_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/eco_changes.py --start $(TOP_RESULTS)/7_eco.def \
	  --final $(METAL_RESULTS)/6_final.def --out $(METAL_CHANGES) --metal-only --before-name "release 1.4"

# The GDS's layers below the first metal against release 1.4's top, and once against release 1.3's, whose cells
# stand elsewhere, so that the comparison is seen to fail
metal_base_layers = $(KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/base_layers.py --top billow_top
metal_layers: $(METAL_RESULTS)/6_final.gds
	@echo "== base layers of release 1.5 against release 1.4"
	$(metal_base_layers) --before $(TOP_RESULTS)/7_eco.gds --after $<

metal_layers_fault: $(METAL_RESULTS)/6_final.gds
	@echo "== base layers of release 1.5 against release 1.3's top"
	$(MAKE) --no-print-directory GRADE=$(LP_NAME) eco-top
	test -s $(BUILD_DIR)/billow_top_lp/results/asap7/billow_top/base/7_eco.gds || \
	  { echo "FAIL: no GDS of release 1.3's top to compare with"; exit 1; }
	if $(metal_base_layers) --before $(BUILD_DIR)/billow_top_lp/results/asap7/billow_top/base/7_eco.gds \
	    --after $<; then echo "FAIL: the comparison passed another placement"; exit 1; fi
	@echo "== the comparison failed on release 1.3's top, as it should"

# The changed RTL is synthesized as release 1.4's top was, in a folder of its own, for the sign-off command's
# equivalence checks and as hints of the proof. The inner make builds the same path with the flow's own rule.
METAL_SYNTH_DIR = $(METAL_DIR)/top
METAL_SYNTH = $(METAL_SYNTH_DIR)/synth/billow_top.v
ifndef METAL_INNER
$(METAL_SYNTH): $(METAL_SRC)/applied FORCE
	$(MAKE) --no-print-directory GRADE=$(SPARE_NAME) METAL_INNER=1 TOP_DIR=$(METAL_SYNTH_DIR) \
	  TOP_SOURCES="$(METAL_SOURCES)" TOP_INCLUDE_DIRS=$(METAL_SRC)/rtl $@
endif
metal_synth: $(METAL_SYNTH)

# The changed netlist is proved equal to the changed RTL
METAL_EQUIV_SOURCES = $(addprefix $(METAL_SRC)/rtl/,$(notdir $(EQUIV_TOP_SOURCES)))
metal_equiv: $(METAL_RESULTS)/6_final.gds $(METAL_SYNTH)
	@echo "== equivalence of release 1.5's top with its RTL"
	$(call equiv_top,$(METAL_DIR)/equiv,equivalent,$(METAL_RESULTS)/6_final.v,$(METAL_EQUIV_SOURCES),,$(METAL_SYNTH_DIR)/synth/stages,scan_out)

# The same netlist against release 1.4's RTL must be found different. The proof gives no answer, because the two
# differ only after a whole frame with a read error and the next packet, so this target is a listed miss and stays
# out of make signoff; the bench's trace stands in (README, section Release 1.5).
.PHONY: metal_equiv_before
metal_equiv_before: $(METAL_RESULTS)/6_final.gds $(LP_SRC)/applied
	@echo "== equivalence of release 1.5's top with release 1.4's RTL"
	$(call equiv_top,$(METAL_DIR)/equiv_before,different,$(METAL_RESULTS)/6_final.v,,0,,scan_out)
endif

ifeq ($(GRADE),$(SPARE_NAME))
# Every own check of the changed top: flat timing, insertion and threshold voltages over both levels, the chains
# through the slices, and the reset X check of the changed RTL and its synthesis
METAL_FLAT_DIR = $(METAL_DIR)/flat
METAL_CHECKS_DIR = $(METAL_DIR)/checks
METAL_SCAN_NETLIST = $(METAL_CHECKS_DIR)/netlists/billow_top_metal.v
$(METAL_SCAN_NETLIST): $(METAL_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	rm -f $@
	$(orfs_top_metal) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/scan_netlist.tcl RUN_LOG_NAME_STEM=billow_top_metal \
	  LOG_DIR=$(METAL_CHECKS_DIR)/netlists NUM_CORES=1 NETLIST_DB=$(METAL_RESULTS)/6_final.odb NETLIST_OUT=$@ > /dev/null
	test -s $@

.PHONY: metal_level_checks metal_scan_check metal_xcheck metal_own_checks
metal_level_checks: $(METAL_RESULTS)/6_final.gds
	env FLAT_THROUGH=reference_error FLAT_TO_PORTS='bl_*' \
	  $(MAKE) -j4 flat-timing clock-insertion vt-share FLAT_DIR=$(METAL_FLAT_DIR) FLAT_FROM=flow \
	  FLAT_TOP_NETLIST=$(METAL_RESULTS)/6_final.v flat_top_spef=$(METAL_RESULTS)/6_final.spef
	grep -h "^through" $(METAL_FLAT_DIR)/func_*.log

# The blender group's margins of release 1.4's top, beside which the change's stubs are read
.PHONY: metal_ports_before
metal_ports_before: $(TOP_RESULTS)/7_eco.v
	env FLAT_TO_PORTS='bl_*' $(MAKE) -j2 $(METAL_DIR)/flat_before/func_SS/summary.tsv \
	  $(METAL_DIR)/flat_before/func_FF/summary.tsv FLAT_DIR=$(METAL_DIR)/flat_before FLAT_FROM=flow \
	  FLAT_TOP_NETLIST=$(TOP_RESULTS)/7_eco.v flat_top_spef=$(TOP_RESULTS)/7_eco.spef

metal_scan_check: $(METAL_SCAN_NETLIST)
	$(MAKE) scan-check-top CHECKS_DIR=$(METAL_CHECKS_DIR) CHECK_TOP_NETLIST=$(METAL_SCAN_NETLIST) \
	  CHECK_SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v

metal_xcheck: $(METAL_SYNTH) $(SYNTH_SLICE_NETLIST)
	@echo "== reset X check of release 1.5's top RTL"
	$(reset_xcheck) --level billow_top --design $(FLOW_ROOT)/designs/billow_top_metal.json --sources $(METAL_SRC) \
	  --work $(METAL_CHECKS_DIR)/xcheck/billow_top_rtl
	@echo "== reset X check of release 1.5's synthesized top"
	$(reset_xcheck) --level billow_top --sources $(METAL_SRC) --netlist $(METAL_SYNTH) $(SYNTH_SLICE_NETLIST) \
	  --work $(METAL_CHECKS_DIR)/xcheck/billow_top_synth

metal_own_checks: metal_changes metal_layers metal_layers_fault metal_level_checks metal_scan_check metal_xcheck \
  metal_equiv metal_spare_check metal_spare_check_fault
endif

ifeq ($(GRADE),$(SPARE_NAME))
# The spares of the changed top: the change list's spares are in use, and every other one is free as placed
.PHONY: metal_spare_check metal_spare_check_fault
metal_spare_check: metal_changes
	$(spare_check) --level billow_top --clusters $(SPARE_CLUSTERS_TOP) --def $(METAL_RESULTS)/6_final.def \
	  --record $(TOP_RESULTS)/3_spares.tsv --netlist $(METAL_RESULTS)/6_final.v --changes $(METAL_CHANGES)

# Move input A of a spare that the change did not use onto the first net that feeds a register's D pin, in a copy
# of the changed top, and check the copy with the same change list
METAL_SPARE_FAULTS = $(METAL_CHECKS_DIR)/spares
METAL_SPARE_PLANTED = spare_01_nand2_1
metal_spare_check_fault: metal_changes
	mkdir -p $(METAL_SPARE_FAULTS)
	awk '/^NETS / { nets = 1 } \
	  nets && sub(/ \( $(METAL_SPARE_PLANTED) A \)/, "") { removed++ } \
	  nets && !moved && !/spare_/ && /\$$_[A-Z]*DFF[A-Z0-9_]* D \).*\+ USE SIGNAL/ { \
	    sub(/ \+ USE SIGNAL/, " ( $(METAL_SPARE_PLANTED) A ) + USE SIGNAL"); moved = 1; \
	    print "planted $(METAL_SPARE_PLANTED) A on net " $$2 > "/dev/stderr" } \
	  { print } \
	  END { exit !(removed == 1 && moved) }' $(METAL_RESULTS)/6_final.def > $(METAL_SPARE_FAULTS)/planted.def || \
	  { echo "FAIL: the fault could not be planted in a copy of $(METAL_RESULTS)/6_final.def"; exit 1; }
	if output=$$($(spare_check) --level billow_top --clusters $(SPARE_CLUSTERS_TOP) \
	    --def $(METAL_SPARE_FAULTS)/planted.def --record $(TOP_RESULTS)/3_spares.tsv --changes $(METAL_CHANGES)); then \
	  echo "$$output"; echo "FAIL: the check passed a spare input on a functional net"; exit 1; fi; \
	$(call expect_failure,'FAIL: $(METAL_SPARE_PLANTED) input A is on functional net')
	@echo "== the unused spare on a functional net was found"
endif

ifeq ($(GRADE),$(SPARE_NAME))
# Pictures of the change: the whole top with its spare clusters marked, and the area around the change with the
# used spare, the rewired gate and the nets routed again highlighted
METAL_IMAGE ?= $(ROOT)/doc/images/billow_top_metal.png
METAL_IMAGE_TOP ?= $(ROOT)/doc/images/billow_top_metal_spares.png
METAL_IMAGE_LEFS = $(TECH_LEF_FILE) $(CELL_LEFS) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(SLICE_ABSTRACT)/billow_slice.lef
METAL_IMAGE_CELLS = spare_00_nand2_0 _21680_ u_dist.bl_stat_err\\[0\\]$$_SDFF_PP0_ u_dist.bl_stat_err\\[1\\]$$_SDFF_PP0_
.PHONY: metal_image
metal_image: metal_changes
	rm -f $(METAL_IMAGE) $(METAL_IMAGE_TOP)
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(METAL_RESULTS)/6_final.def IMAGE_OUT=$(METAL_IMAGE) \
	  IMAGE_WIDTH=600 IMAGE_CHANGES=$(METAL_CHANGES) IMAGE_NEW_NETS=reference_error \
	  IMAGE_CELLS='$(METAL_IMAGE_CELLS)' IMAGE_LEFS="$(METAL_IMAGE_LEFS)" \
	  $(IMAGE_EXE) -gui -no_splash $(ROOT)/flow/save_trial_image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(METAL_RESULTS)/6_final.def IMAGE_OUT=$(METAL_IMAGE_TOP) \
	  IMAGE_WIDTH=600 IMAGE_CHANGES=$(METAL_CHANGES) IMAGE_LEFS="$(METAL_IMAGE_LEFS)" \
	  $(IMAGE_EXE) -gui -no_splash $(ROOT)/flow/save_spares_image.tcl
	test -s $(METAL_IMAGE) && test -s $(METAL_IMAGE_TOP) || { echo "no picture of the change written"; exit 1; }
endif
