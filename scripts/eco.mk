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

# Synthesize the patched top as release 1.0's top was, from the copy
ECO_SOURCES = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))
ECO_SDC = $(ECO_SRC)/constraints/billow_top.func.sdc
ECO_SYNTH = $(ECO_DIR)/synth/billow_top.v

# Synthesis and layout wait on the copy's RTL and constraints alone, so that a change of the bench or the model
# redoes neither
ECO_CONSTRAINTS = $(addprefix $(ECO_SRC)/constraints/,billow_top.func.sdc billow_top.shift.sdc billow_top.budgets.tcl)
$(ECO_DIGESTS)/synth.sha256: DIGEST_INPUTS = $(ECO_SOURCES) $(ECO_CONSTRAINTS) $(TOOLS_DIR)/synth.tcl
$(ECO_DIGESTS)/synth.sha256 $(ECO_DIGESTS)/layout.sha256: | $(ECO_SRC)/applied

$(ECO_SYNTH): $(ECO_DIGESTS)/synth.sha256 $(SLICE_VIEWS)
	mkdir -p $(dir $@)
	@echo "== synthesis of the release 1.1 top"
	env SYNTH_TOP=billow_top SYNTH_OUT=$@ SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_CELL_LIBS="$(strip $(CELL_LIBS_SS))" \
	  SYNTH_MACRO_LIBS="$(LIB_NLDM)/fakeram7_2048x39.lib $(LIB_NLDM)/fakeregfile_128x64.lib $(SLICE_ABSTRACT)/billow_slice_ss.lib" \
	  SYNTH_LEFS="$(TECH_LEF_FILE) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_ABSTRACT)/billow_slice.lef" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	  SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_R H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_R L" \
	  SYNTH_SOURCES="$(ECO_SOURCES)" SYNTH_INCLUDE_DIRS="$(ECO_SRC)/rtl" \
	  SYNTH_BLACKBOXES="$(MACRO_NAMES) billow_slice" SYNTH_SDC=$(ECO_SDC) SYNTH_SDC_DIRS="/opt/signoff" \
	  $(SYNTHESIZE) > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -30 $(ECO_DIR)/synth/synth.log; exit 1)
	grep -E "FLOW-04|ERROR" $(ECO_DIR)/synth/synth.log || true

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH)

# Work out the patch: the endpoints whose function the change alters, and the cones that feed them
LEF_DIR = $(PLATFORM_DIR)/lef
ECO_PATCH_JSON = $(ECO_DIR)/patch/patch.json
ECO_PATCH_TCL = $(ECO_DIR)/patch/patch.tcl
ECO_LIBS = $(wildcard $(LIB_NLDM)/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)

$(ECO_DIGESTS)/patch.sha256: DIGEST_INPUTS = $(ROOT)/scripts/eco_patch.py

$(ECO_PATCH_TCL): $(TOP_DIR)/synth/billow_top.v $(ECO_SYNTH) $(TOP_RESULTS)/7_eco.v $(ECO_DIGESTS)/patch.sha256
	@echo "== patch of the release 1.0 top"
	mkdir -p $(dir $@)
	$(PYTHON) $(ROOT)/scripts/eco_patch.py --old $(TOP_DIR)/synth/billow_top.v --new $(ECO_SYNTH) \
	  --layout $(TOP_RESULTS)/7_eco.v --lib $(ECO_LIBS) --out $(ECO_PATCH_JSON) --tcl $@ \
	  --lef $(CELL_LEFS) $(LEF_DIR)/fakeram7_2048x39.lef $(LEF_DIR)/fakeregfile_128x64.lef $(SLICE_ABSTRACT)/billow_slice.lef

.PHONY: eco-patch
eco-patch: $(ECO_PATCH_TCL)

# Apply it to the routed top of release 1.0, as a flow variant of its own, and finish that variant
ECO11_VARIANT = release11
ECO11_RESULTS = $(TOP_DIR)/results/asap7/billow_top/$(ECO11_VARIANT)
ECO11_THREADS ?= 8
ECO_FINAL = $(ECO_DIR)/final
ECO_FINAL_FILES = $(addprefix $(ECO_FINAL)/billow_top.,$(ECO_SUFFIXES))
orfs_top_eco11 = $(orfs_top_routed) FLOW_VARIANT=$(ECO11_VARIANT) NUM_CORES=$(ECO11_THREADS) BILLOW_SDC=$(ECO_SDC)

# The new pins go on the track nearest the valid pin that each travels with
ECO_PIN_COMPANIONS = fab_bresp fab_bvalid fab_rresp fab_rvalid bl_stat_err bl_stat_valid

$(ECO_DIGESTS)/layout.sha256: DIGEST_INPUTS = $(ROOT)/flow/eco_release11.tcl $(FINAL_SCRIPTS_COMMON) \
  $(ROOT)/flow/read_budgets.tcl $(ECO_CONSTRAINTS)

$(ECO_FINAL_FILES) &: $(addprefix $(TOP_RESULTS)/7_eco.,odb sdc) $(ECO_PATCH_TCL) $(ECO_DIGESTS)/layout.sha256
	@echo "== release 1.1 ECO of the routed top"
	rm -rf $(ECO11_RESULTS) $(ECO_FINAL)
	mkdir -p $(ECO11_RESULTS)
	$(orfs_top_eco11) run RUN_SCRIPT=$(ROOT)/flow/eco_release11.tcl RUN_LOG_NAME_STEM=8_eco \
	  ECO_SOURCE_VARIANT=base ECO_SOURCE_STEM=7_eco ECO_PATCH_TCL=$(ECO_PATCH_TCL) \
	  ECO_PIN_LAYER=M5 ECO_PIN_STEP=0.096 ECO_PIN_COMPANIONS="$(ECO_PIN_COMPANIONS)"
	test -s $(ECO11_RESULTS)/6_final.def || { echo "FAIL: the ECO wrote no layout"; exit 1; }
	$(orfs_top_eco11) do-gds
	$(orfs_top_eco11) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_final.tcl RUN_LOG_NAME_STEM=6_report_final
	$(call report_corners,$(orfs_top) FLOW_VARIANT=$(ECO11_VARIANT) NUM_CORES=$(ECO11_THREADS) BILLOW_SDC=$(ECO_SDC))
	mkdir -p $(ECO_FINAL)
	for suffix in $(ECO_SUFFIXES); do cp $(ECO11_RESULTS)/6_final.$$suffix $(ECO_FINAL)/billow_top.$$suffix || exit 1; done
	$(PYTHON) $(ROOT)/scripts/eco_changes.py --start $(TOP_RESULTS)/7_eco.def --final $(ECO_FINAL)/billow_top.def \
	  --out $(ECO_FINAL)/changes.txt

# Assemble the ECO layout with the slice of release 1.0
ECO_ASSEMBLED_GDS = $(ECO_FINAL)/billow_top_assembled.gds
$(ECO_ASSEMBLED_GDS): $(ECO_FINAL)/billow_top.gds $(SLICE_RESULTS)/6_final.odb $(TOP_DIGESTS)/assembled.sha256
	@echo "== assembled GDS of the release 1.1 top"
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/flow/assemble_gds.py --gds $< --block billow_slice \
	  --block-gds $(SLICE_RESULTS)/6_final.gds --out $(ECO_FINAL)/billow_top_assembled.new.gds
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/flow/check_assembly.py --gds $(ECO_FINAL)/billow_top_assembled.new.gds \
	  --top billow_top --block billow_slice --copies 4 --block-gds $(SLICE_RESULTS)/6_final.gds
	mv $(ECO_FINAL)/billow_top_assembled.new.gds $@

.PHONY: eco-release11
eco-release11: $(ECO_FINAL_FILES) $(ECO_ASSEMBLED_GDS)

# The ECO's change list, held against the except list of its sign-off configuration
ECO_CHANGES = $(ECO_FINAL)/changes.txt
.PHONY: eco-changes
eco-changes: $(ECO_FINAL)/billow_top.def
	@echo "== change list of the release 1.1 ECO"
	$(PYTHON) $(ROOT)/scripts/eco_changes.py --start $(TOP_RESULTS)/7_eco.def --final $< --out $(ECO_CHANGES) \
	  --config $(ROOT)/signoff/billow_top_eco.toml

# The slice's views, which the ECO must leave as release 1.0 built them
.PHONY: eco-slice-identity
eco-slice-identity: $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)
	@echo "== the slice of release 1.1 against release 1.0"
	$(PYTHON) $(ROOT)/scripts/slice_identity.py --build $(BUILD_DIR) --check $(ROOT)/eco/release-1.0-slice.sha256

# Flat timing, insertion and threshold voltages of the ECO layout with the slices
ECO_FLAT_DIR = $(ECO_DIR)/flat
.PHONY: eco-level-checks
eco-level-checks: $(ECO_FINAL_FILES)
	$(MAKE) flat-timing clock-insertion vt-share FLAT_DIR=$(ECO_FLAT_DIR) FLAT_FROM=flow \
	  FLAT_TOP_NETLIST=$(ECO_FINAL)/billow_top.v flat_top_spef=$(ECO_FINAL)/billow_top.spef \
	  FLAT_CONSTRAINTS=$(ECO_SRC)/constraints

# Scan shift through all 20 chains, and the reset X check of the patched RTL and its synthesized netlist
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_SCAN_NETLIST = $(ECO_CHECKS_DIR)/netlists/billow_top.v
$(ECO_SCAN_NETLIST): $(ECO_FINAL)/billow_top.odb
	mkdir -p $(dir $@)
	rm -f $@
	$(orfs_top) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/scan_netlist.tcl RUN_LOG_NAME_STEM=billow_top_eco \
	  LOG_DIR=$(dir $@) NUM_CORES=1 NETLIST_DB=$< NETLIST_OUT=$@ > /dev/null
	test -s $@

.PHONY: eco-scan-check eco-xcheck
eco-scan-check: $(ECO_SCAN_NETLIST) $(SLICE_RESULTS)/6_final.v
	@echo "== scan shift of the release 1.1 top through its slices"
	$(scan_top) --netlist $(ECO_SCAN_NETLIST) --slice-netlist $(SLICE_RESULTS)/6_final.v \
	  --work $(ECO_CHECKS_DIR)/scan

eco-xcheck: $(ECO_SYNTH) $(SYNTH_SLICE_NETLIST)
	@echo "== reset X check of the release 1.1 RTL"
	$(reset_xcheck) --level billow_top --design $(ROOT)/designs/billow_top_eco.json --sources $(ECO_SRC) \
	  --work $(ECO_CHECKS_DIR)/xcheck/rtl
	@echo "== reset X check of the synthesized release 1.1 top"
	$(reset_xcheck) --level billow_top --sources $(ECO_SRC) --netlist $(ECO_SYNTH) $(SYNTH_SLICE_NETLIST) \
	  --work $(ECO_CHECKS_DIR)/xcheck/synth

# Every own check of the ECO database
.PHONY: eco-checks
eco-checks: eco-changes eco-slice-identity eco-level-checks eco-scan-check eco-xcheck

# Picture of the changed area, with the added cells highlighted
ECO_IMAGE ?= $(ROOT)/doc/images/billow_top_eco.png
.PHONY: eco-image
eco-image: $(ECO_FINAL)/billow_top.def
	rm -f $(ECO_IMAGE)
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_OUT=$(ECO_IMAGE) IMAGE_WIDTH=600 IMAGE_CHANGES=$(ECO_CHANGES) \
	  IMAGE_LEFS="$(TECH_LEF_FILE) $(CELL_LEFS) $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_ABSTRACT)/billow_slice.lef" \
	  $(IMAGE_EXE) -gui -no_splash $(ROOT)/flow/save_eco_image.tcl
	test -s $(ECO_IMAGE) || { echo "no picture of the ECO written"; exit 1; }

# Write the release 1.1 case file from the release 1.1 model into tests/cases
.PHONY: eco-cases
eco-cases: $(ECO_SRC)/applied
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --run errors --out $(ROOT)/tests/cases

# Unit test of the error status register, built and run from the copy
ECO_UNIT_DIR = $(ECO_DIR)/unit
.PHONY: eco-unit
eco-unit: $(ECO_SRC)/applied
	@echo "== unit test of the release 1.1 error status"
	mkdir -p $(ECO_UNIT_DIR)
	rm -f $(ECO_UNIT_DIR)/*.log
	cd $(ECO_SRC) && verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb \
	  -Mdir $(ECO_UNIT_DIR)/top_status -f tb/unit/top_status.f > $(ECO_UNIT_DIR)/top_status.build.log 2>&1 \
	  || { tail -20 $(ECO_UNIT_DIR)/top_status.build.log; exit 1; }
	for seed in 1 2 3; do \
	  echo "top_status +seed=$$seed"; \
	  (cd $(ECO_SRC) && $(ECO_UNIT_DIR)/top_status/Vtb +seed=$$seed) > $(ECO_UNIT_DIR)/top_status.$$seed.log 2>&1; \
	  grep -m 20 "FAIL\|%Error\|passed," $(ECO_UNIT_DIR)/top_status.$$seed.log; \
	  grep -q "^1 passed, 0 failed" $(ECO_UNIT_DIR)/top_status.$$seed.log \
	    && ! grep -q "FAIL\|%Error" $(ECO_UNIT_DIR)/top_status.$$seed.log || exit 1; \
	done
