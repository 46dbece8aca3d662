# Equivalence checks

.PHONY: equiv-slice equiv-slice-fault

EQUIV_WALL_SECONDS ?= 900
EQUIV_FAULT_PORT ?= enc_pix_ready
EQUIV_SLICE_SOURCES = $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/designs/$(SLICE_LEVEL).json))
EQUIV_STAGES ?= $(SLICE_DIR)/synth/stages

# Prove the slice after global placement, with scan flops and stitched chains, against its RTL
equiv_slice = env EQUIV_TOP=billow_slice EQUIV_DIR=$(1) EQUIV_EXPECT=$(2) \
  EQUIV_NETLIST=$(SLICE_RESULTS)/3_3_place_gp.v EQUIV_STAGES=$(EQUIV_STAGES) \
  EQUIV_SOURCES="$(EQUIV_SLICE_SOURCES)" EQUIV_LIBS="$(strip $(CELL_LIBS_SS)) $(LIB_NLDM)/fakeram_256x128.lib" \
  EQUIV_REMOVE_PORTS=scan_out EQUIV_FAULT_PORT=$(EQUIV_FAULT_PORT) \
  EQUIV_THREADS=$(FLOW_THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
  EQUIV_SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(TOOLS_DIR)/equiv/prove.sh

equiv-slice: $(SLICE_RESULTS)/3_3_place_gp.v
	@echo "== equivalence of billow_slice"
	$(call equiv_slice,$(SLICE_DIR)/equiv,equivalent)

# Show that the proof fails on the same netlist with one gate changed
equiv-slice-fault: $(SLICE_RESULTS)/3_3_place_gp.v
	@echo "== equivalence of billow_slice with a planted fault"
	$(call equiv_slice,$(SLICE_DIR)/equiv_fault,different)
