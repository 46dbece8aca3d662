# Hand-off views for chip integration

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR).work
HANDOFF_THREADS ?= 2

# Signed-off views of each level: the top of release 1.1, the slice of release 1.0
HANDOFF_TOP_GDS ?= $(ECO_ASSEMBLED_GDS)
HANDOFF_TOP_NETLIST ?= $(ECO_FINAL)/billow_top.v
HANDOFF_TOP_SPEF ?= $(ECO_FINAL)/billow_top.spef
HANDOFF_TOP_DEF ?= $(ECO_FINAL)/billow_top.def
HANDOFF_TOP_CONSTRAINTS ?= $(ECO_SRC)/constraints
HANDOFF_TOP_SIGNOFF ?= signoff/billow_top_eco.toml
HANDOFF_SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
HANDOFF_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
HANDOFF_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
HANDOFF_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
HANDOFF_SLICE_ABSTRACT ?= $(SLICE_ABSTRACT)

handoff_sources = top_gds=$(HANDOFF_TOP_GDS) slice_gds=$(HANDOFF_SLICE_GDS) \
  top_netlist=$(HANDOFF_TOP_NETLIST) slice_netlist=$(HANDOFF_SLICE_NETLIST) \
  top_spef=$(HANDOFF_TOP_SPEF) slice_spef=$(HANDOFF_SLICE_SPEF) top_def=$(HANDOFF_TOP_DEF) \
  slice_lef=$(HANDOFF_SLICE_ABSTRACT)/billow_slice.lef \
  $(foreach view,ss tt ff,slice_lib_$(view)=$(HANDOFF_SLICE_ABSTRACT)/billow_slice_$(view).lib) \
  $(foreach mode,func shift,slice_$(mode)_sdc=$(FLOW_ROOT)/constraints/billow_slice.$(mode).sdc) \
  slice_budgets_tcl=$(FLOW_ROOT)/constraints/billow_slice.budgets.tcl \
  $(foreach mode,func shift,top_$(mode)_sdc=$(HANDOFF_TOP_CONSTRAINTS)/billow_top.$(mode).sdc) \
  top_budgets_tcl=$(HANDOFF_TOP_CONSTRAINTS)/billow_top.budgets.tcl

.PHONY: handoff

# Collect the views into a fresh folder, which appears only when every view is in it. The slice's views are
# checked against the hashes of release 1.0 first, because the folder's README states that they are unchanged.
handoff: final eco-top eco-src eco-release11 eco-slice-identity
	@echo "== hand-off views into $(HANDOFF_DIR)"
	rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).new $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)
	for mode in func shift; do \
	  env HANDOFF_LIBS="$(strip $(CELL_LIBS_SS)) $(LIB_NLDM)/fakeram_256x128.lib" HANDOFF_DB=$(HANDOFF_SLICE_DB) \
	    HANDOFF_SDC=$(FLOW_ROOT)/constraints/billow_slice.$$mode.sdc \
	    HANDOFF_OUT=$(HANDOFF_WORK)/billow_slice.$$mode.sdc HANDOFF_GROUPS=$(HANDOFF_WORK)/billow_slice.$$mode.groups \
	    $(PNR_EXE) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(FLOW_ROOT)/scripts/handoff_budgets.tcl \
	    > $(HANDOFF_WORK)/budgets_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/budgets_$$mode.log; exit 1; }; \
	  test -s $(HANDOFF_WORK)/billow_slice.$$mode.sdc || { echo "FAIL: no $$mode constraints written"; exit 1; }; \
	done
	$(PYTHON) $(FLOW_ROOT)/scripts/handoff.py --root $(FLOW_ROOT) --out $(HANDOFF_DIR).new \
	  $(addprefix --source ,$(handoff_sources)) \
	  --signoff billow_slice=signoff/billow_slice.toml --signoff billow_top=$(HANDOFF_TOP_SIGNOFF) \
	  --budget-sdc func=$(HANDOFF_WORK)/billow_slice.func.sdc --budget-sdc shift=$(HANDOFF_WORK)/billow_slice.shift.sdc \
	  --budget-groups $(HANDOFF_WORK)/billow_slice.func.groups
	mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	@echo "== hand-off written to $(HANDOFF_DIR), listed in manifest.csv"
