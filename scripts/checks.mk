# Scan and reset checks

CHECKS_DIR ?= $(BUILD_DIR)/checks$(GRADE_SUFFIX)
CHECK_TIMEOUT ?= 1800

# Netlists under check: the slice's from the flow after global placement, the top's written from a stage
CHECK_SLICE_NETLIST ?= $(SLICE_RESULTS)/3_3_place_gp.v
CHECK_TOP_STAGE ?= 3_place
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/netlists/billow_top_$(CHECK_TOP_STAGE).v
SYNTH_SLICE_NETLIST = $(SLICE_DIR)/synth/billow_slice.v
SYNTH_TOP_NETLIST = $(TOP_DIR)/synth/billow_top.v

scan_shift = $(PYTHON) $(FLOW_ROOT)/scripts/scan_shift.py --timeout $(CHECK_TIMEOUT)
scan_slice = $(scan_shift) --config $(FLOW_ROOT)/flow/billow_slice/config.mk
scan_top = $(scan_shift) --config $(FLOW_ROOT)/flow/billow_top/config.mk \
  --slice-config $(FLOW_ROOT)/flow/billow_slice/config.mk
reset_xcheck = $(PYTHON) $(FLOW_ROOT)/scripts/reset_xcheck.py --timeout $(CHECK_TIMEOUT)

.PHONY: scan-check-slice scan-check-top scan-check-faults
.PHONY: xcheck-slice xcheck-top xcheck-slice-rtl xcheck-top-rtl xcheck-faults

# Write a stage of either level as a netlist into the checks folder
$(CHECKS_DIR)/netlists/billow_top_%.v: $(TOP_RESULTS)/%.odb
	mkdir -p $(dir $@)
	rm -f $@
	$(orfs_top) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/scan_netlist.tcl RUN_LOG_NAME_STEM=billow_top_$* \
	  LOG_DIR=$(CHECKS_DIR)/netlists NUM_CORES=1 NETLIST_DB=$< NETLIST_OUT=$@ > /dev/null
	test -s $@

$(CHECKS_DIR)/netlists/billow_slice_%.v: $(SLICE_RESULTS)/%.odb
	mkdir -p $(dir $@)
	rm -f $@
	$(orfs_slice) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/scan_netlist.tcl RUN_LOG_NAME_STEM=billow_slice_$* \
	  LOG_DIR=$(CHECKS_DIR)/netlists NUM_CORES=1 NETLIST_DB=$< NETLIST_OUT=$@ > /dev/null
	test -s $@

# Shift a pattern and its complement through every chain
scan-check-slice: $(CHECK_SLICE_NETLIST)
	@echo "== scan shift of billow_slice"
	$(scan_slice) --netlist $(CHECK_SLICE_NETLIST) --work $(CHECKS_DIR)/scan/billow_slice

scan-check-top: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	@echo "== scan shift of billow_top through its slices"
	$(scan_top) --netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --work $(CHECKS_DIR)/scan/billow_top

# Every planted chain fault must be found on the chain where it was planted
SCAN_FAULTS = $(CHECKS_DIR)/scan_faults
expect_failure = { echo "$$output" | tail -25; echo "$$output" | grep -Eq $(1) || \
  { echo "FAIL: the check missed the planted fault"; exit 1; }; }

scan-check-faults: $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
	@echo "== scan shift on broken chains"
	mkdir -p $(SCAN_FAULTS)
	for fault in cross skip stuck gate; do \
	  $(PYTHON) $(FLOW_ROOT)/tb/scan/plant_fault.py $(CHECK_SLICE_NETLIST) $(SCAN_FAULTS)/slice_$$fault.v \
	    --fault $$fault --bit 2 --other 1 || exit 1; \
	  if output=$$($(scan_slice) --netlist $(SCAN_FAULTS)/slice_$$fault.v --work $(SCAN_FAULTS)/slice_$$fault); then \
	    echo "$$output"; echo "FAIL: the check passed a netlist with a $$fault fault"; exit 1; fi; \
	  if [ $$fault = gate ]; then $(call expect_failure,'^ +[0-9]+ .*FAIL'); \
	  else $(call expect_failure,'^ +2 .*FAIL'); fi; \
	done
	$(PYTHON) $(FLOW_ROOT)/tb/scan/plant_fault.py $(CHECK_TOP_NETLIST) $(SCAN_FAULTS)/top_swap.v \
	  --fault swap-out --instance u_slice1 --bit 0 --other 1
	if output=$$($(scan_top) --netlist $(SCAN_FAULTS)/top_swap.v --slice-netlist $(CHECK_SLICE_NETLIST) \
	    --work $(SCAN_FAULTS)/top_swap); then \
	  echo "$$output"; echo "FAIL: the check passed crossed slice chains"; exit 1; fi; \
	$(call expect_failure,'^ +4 .*FAIL: carries scan_in\[5\]')
	@echo "== every planted chain fault was found"

# Simulate each level from all-X through reset, idle cycles and a frame
xcheck-slice-rtl:
	@echo "== reset X check of the billow_slice RTL"
	$(reset_xcheck) --level billow_slice --work $(CHECKS_DIR)/xcheck/billow_slice_rtl

xcheck-top-rtl:
	@echo "== reset X check of the billow_top RTL"
	$(reset_xcheck) --level billow_top --work $(CHECKS_DIR)/xcheck/billow_top_rtl

xcheck-slice: xcheck-slice-rtl $(SYNTH_SLICE_NETLIST)
	@echo "== reset X check of the synthesized billow_slice"
	$(reset_xcheck) --level billow_slice --netlist $(SYNTH_SLICE_NETLIST) \
	  --work $(CHECKS_DIR)/xcheck/billow_slice_synth

xcheck-top: xcheck-top-rtl $(SYNTH_TOP_NETLIST) $(SYNTH_SLICE_NETLIST)
	@echo "== reset X check of the synthesized billow_top"
	$(reset_xcheck) --level billow_top --netlist $(SYNTH_TOP_NETLIST) $(SYNTH_SLICE_NETLIST) \
	  --work $(CHECKS_DIR)/xcheck/billow_top_synth

# Each RTL copy with a reset taken out must fail
XCHECK_FAULTS = $(CHECKS_DIR)/xcheck_faults

xcheck-faults:
	@echo "== reset X check on RTL with a reset taken out"
	$(PYTHON) $(FLOW_ROOT)/tb/xcheck/plant_fault.py enc-busy-reset $(XCHECK_FAULTS)/slice
	if output=$$($(reset_xcheck) --level billow_slice --swap $(XCHECK_FAULTS)/slice/billow_slice.sv \
	    --work $(XCHECK_FAULTS)/slice/run); then \
	  echo "$$output"; echo "FAIL: the check passed a slice without the busy reset"; exit 1; fi; \
	$(call expect_failure,'XCHECK FAIL cycle [0-9]+: cfg_enc_busy is X')
	$(PYTHON) $(FLOW_ROOT)/tb/xcheck/plant_fault.py awvalid-port-clear $(XCHECK_FAULTS)/top
	if output=$$($(reset_xcheck) --level billow_top --swap $(XCHECK_FAULTS)/top/axi_write.sv \
	    --work $(XCHECK_FAULTS)/top/run); then \
	  echo "$$output"; echo "FAIL: the check passed a top without the port clear"; exit 1; fi; \
	$(call expect_failure,'XCHECK FAIL cycle [0-9]+: fab_awvalid is X during reset')
	@echo "== every reset taken out was found"
