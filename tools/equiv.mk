# Equivalence checks

.PHONY: equiv-slice equiv-slice-fault equiv-top equiv-top-fault

EQUIV_WALL_SECONDS ?= 900
EQUIV_FAULT_PORT ?= enc_pix_ready
EQUIV_SLICE_SOURCES = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/designs/$(SLICE_LEVEL).json))
EQUIV_STAGES ?= $(SLICE_DIR)/synth/stages

# Prove the slice after global placement, with scan flops and stitched chains, against its RTL. A third and fourth
# argument name another netlist and other sources, a fifth of 0 compares without a planted fault, and a sixth names
# the synthesis stages that serve as hints.
equiv_slice = env EQUIV_TOP=billow_slice EQUIV_DIR=$(1) EQUIV_EXPECT=$(2) \
  EQUIV_NETLIST=$(or $(3),$(SLICE_RESULTS)/3_3_place_gp.v) EQUIV_STAGES=$(or $(6),$(EQUIV_STAGES)) \
  EQUIV_SOURCES="$(or $(4),$(EQUIV_SLICE_SOURCES))" EQUIV_LIBS="$(strip $(CELL_LIBS_SS)) $(LIB_NLDM)/fakeram_256x128.lib" \
  EQUIV_REMOVE_PORTS=scan_out EQUIV_FAULT_PORT=$(EQUIV_FAULT_PORT) EQUIV_PLANT=$(or $(5),1) \
  EQUIV_THREADS=$(FLOW_THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
  EQUIV_SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(TOOLS_DIR)/equiv/prove.sh

equiv-slice: $(SLICE_RESULTS)/3_3_place_gp.v
	@echo "== equivalence of billow_slice"
	$(call equiv_slice,$(SLICE_DIR)/equiv,equivalent)

# Show that the proof fails on the same netlist with one gate changed
equiv-slice-fault: $(SLICE_RESULTS)/3_3_place_gp.v
	@echo "== equivalence of billow_slice with a planted fault"
	$(call equiv_slice,$(SLICE_DIR)/equiv_fault,different)

# Prove the synthesized top against its RTL, with the slices and memories as boxes compared at their pins. As for
# the slice, a third to sixth argument name another netlist, other sources, 0 for no planted fault and the hint
# stages; a seventh names outputs that only the layout drives, which both sides leave out.
EQUIV_TOP_STAGES ?= $(TOP_DIR)/synth/stages
EQUIV_TOP_SOURCES = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/designs/$(TOP_LEVEL).json))
equiv_top = env EQUIV_TOP=billow_top EQUIV_DIR=$(1) EQUIV_EXPECT=$(2) \
  EQUIV_NETLIST=$(or $(3),$(TOP_DIR)/synth/billow_top.v) EQUIV_STAGES=$(or $(6),$(EQUIV_TOP_STAGES)) \
  EQUIV_SOURCES="$(or $(4),$(EQUIV_TOP_SOURCES))" EQUIV_BLACKBOXES="billow_slice $(MACRO_NAMES)" \
  EQUIV_PLANT=$(or $(5),1) EQUIV_REMOVE_PORTS="$(7)" \
  EQUIV_LIBS="$(strip $(CELL_LIBS_SS)) $(foreach macro,$(MACRO_NAMES),$(LIB_NLDM)/$(macro).lib) $(SLICE_ABSTRACT)/billow_slice_ss.lib" \
  EQUIV_FAULT_PORT=$(EQUIV_TOP_FAULT_PORT) EQUIV_THREADS=$(FLOW_THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
  EQUIV_SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(TOOLS_DIR)/equiv/prove.sh
EQUIV_TOP_FAULT_PORT ?= fab_wvalid

equiv-top: $(TOP_DIR)/synth/billow_top.v
	@echo "== equivalence of billow_top"
	$(call equiv_top,$(TOP_DIR)/equiv,equivalent)

# Show that the proof fails on the same netlist with one gate changed
equiv-top-fault: $(TOP_DIR)/synth/billow_top.v
	@echo "== equivalence of billow_top with a planted fault"
	$(call equiv_top,$(TOP_DIR)/equiv_fault,different)
