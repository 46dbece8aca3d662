# Flat timing, clock insertion and threshold voltages of both levels

FLAT_DIR ?= $(BUILD_DIR)/flat$(GRADE_SUFFIX)
FLAT_THREADS ?= 3
FLAT_SLICES = u_slice0 u_slice1 u_slice2 u_slice3
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
flat_role = $(if $(filter SS,$(1)),slow,fast)

# Final netlists and wires of each level, by default as the sign-off command writes them. FLAT_FROM=flow takes
# the flow's own, which have one extraction for every corner; FLAT_SLICE_FROM and FLAT_TOP_FROM choose by level.
FLAT_FROM ?= signoff
FLAT_SLICE_FROM ?= $(FLAT_FROM)
FLAT_TOP_FROM ?= $(FLAT_FROM)
FLAT_SLICE_SIGNOFF ?= $(BUILD_DIR)/signoff/slice_full
FLAT_TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/top_full
ifeq ($(FLAT_SLICE_FROM),flow)
FLAT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
flat_slice_spef = $(SLICE_RESULTS)/6_final.spef
else
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_SIGNOFF)/layout/final.v
flat_slice_spef = $(FLAT_SLICE_SIGNOFF)/parasitics/$(1).spef
endif
ifeq ($(FLAT_TOP_FROM),flow)
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
flat_top_spef = $(TOP_RESULTS)/6_final.spef
else
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
flat_top_spef = $(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef
endif

# Cell views of every threshold voltage at a corner, and the memories' single view
FLAT_VT = R L SL
FLAT_LIB_DIR = $(FLAT_DIR)/liberty
flat_libs = $(foreach vt,$(FLAT_VT), \
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(foreach macro,$(MACRO_NAMES),$(LIB_NLDM)/$(macro).lib)
FLAT_LEFS = $(TECH_LEF_FILE) $(CELL_LEFS) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# Constraints of both levels, release 1.0's unless a release's copy is named
FLAT_CONSTRAINTS ?= $(FLOW_ROOT)/constraints

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SUMMARIES = $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.tsv)

.PHONY: flat-timing clock-insertion vt-share slice-budgets level-checks

# Copy the flip-flop views without the condition on the clock gates' output arcs, as the sign-off timer does.
# With the condition, OpenSTA passes no clock edge through a gate whose test enable is held at 1, and shift mode
# leaves every register behind a clock gate untimed.
$(FLAT_LIB_DIR)/%.lib: $(LIB_NLDM)/%.lib
	mkdir -p $(dir $@)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	! grep -q 'when : "(ENA) + (!ENA \* SE)";' $@.new
	mv $@.new $@

# Time both levels flat in one mode at one corner
define flat_session
$(FLAT_DIR)/$(1)_$(2)/summary.tsv: $(FLOW_ROOT)/scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) \
  $(call flat_top_spef,$(2)) $(call flat_slice_spef,$(2)) $(call flat_libs,$(2)) \
  $(FLAT_CONSTRAINTS)/$(TOP_LEVEL).$(1).sdc $(FLAT_CONSTRAINTS)/$(TOP_LEVEL).budgets.tcl \
  $(FLAT_CONSTRAINTS)/$(SLICE_LEVEL).$(1).sdc
	rm -rf $(FLAT_DIR)/$(1)_$(2)
	mkdir -p $(FLAT_DIR)/$(1)_$(2)
	env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ROLE=$(call flat_role,$(2)) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
	  FLAT_SLICES="$(FLAT_SLICES)" FLAT_LEFS="$(strip $(FLAT_LEFS))" FLAT_LIBS="$(strip $(call flat_libs,$(2)))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_SLICE_SPEF=$(call flat_slice_spef,$(2)) \
	  FLAT_TOP_SDC=$(FLAT_CONSTRAINTS)/$(TOP_LEVEL).$(1).sdc \
	  FLAT_SLICE_SDC=$(FLAT_CONSTRAINTS)/$(SLICE_LEVEL).$(1).sdc \
	  $(PNR_EXE) -exit -no_init -no_splash -threads $(FLAT_THREADS) $(FLOW_ROOT)/scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
	grep -E '^(setup|hold|clock sinks|== flat)' $(FLAT_DIR)/$(1)_$(2).log
	test -s $$@ || { tail -20 $(FLAT_DIR)/$(1)_$(2).log; echo "FAIL: the $(1) $(2) session ended early"; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# Setup and hold of every mode, setup at the slow corner and hold at both
# Margins over both levels, so that a layout that differs by a buffer still meets timing
FLAT_SETUP_MARGIN ?= 10
FLAT_HOLD_MARGIN ?= 5
flat-timing: $(FLAT_SUMMARIES)
	$(PYTHON) $(FLOW_ROOT)/scripts/flat_timing.py check --flat $(FLAT_DIR) --report $(FLAT_DIR)/flat_timing.rpt \
	  --setup-margin $(FLAT_SETUP_MARGIN) --hold-margin $(FLAT_HOLD_MARGIN) \
	  --listed $(FLOW_ROOT)/signoff/own_misses --level $(TOP_LEVEL)

# Insertion and skew at every flip-flop and memory of both levels, at the slow corner in function mode
CLOCK_INSERTION_MAX ?= 590
CLOCK_SKEW_MAX ?= 100
clock-insertion: $(FLAT_DIR)/func_SS/summary.tsv $(FLAT_DIR)/func_FF/summary.tsv
	$(PYTHON) $(FLOW_ROOT)/scripts/clock_insertion.py --flat $(FLAT_DIR) --slices $(FLAT_SLICES) \
	  --max-insertion $(CLOCK_INSERTION_MAX) --max-skew $(CLOCK_SKEW_MAX) --report $(FLAT_DIR)/clock_insertion.rpt

# Share of SLVT cells over both levels
SLVT_SHARE_MAX ?= 32
vt-share: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)
	$(PYTHON) $(FLOW_ROOT)/scripts/vt_share.py --top $(FLAT_TOP_NETLIST) --slice $(FLAT_SLICE_NETLIST) \
	  --copies $(words $(FLAT_SLICES)) --max-share $(SLVT_SHARE_MAX) --report $(FLAT_DIR)/vt_share.rpt

# Propose slice port budgets from the flat times at the slice pins
slice-budgets: $(FLAT_DIR)/func_SS/summary.tsv $(FLAT_DIR)/func_FF/summary.tsv $(FLAT_DIR)/shift_SS/summary.tsv \
  $(FLAT_DIR)/shift_FF/summary.tsv
	$(PYTHON) $(FLOW_ROOT)/scripts/flat_timing.py budgets --flat $(FLAT_DIR) \
	  --budgets $(FLOW_ROOT)/constraints/$(SLICE_LEVEL).budgets.tcl \
	  --proposal $(FLAT_DIR)/budgets_proposed.tcl --table $(FLAT_DIR)/budgets_proposed.rst

# Every check of both levels together, the slice's floorplan included
level-checks: check-slice flat-timing clock-insertion vt-share
