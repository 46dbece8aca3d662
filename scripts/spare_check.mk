# Spare cell checks

SPARE_CLUSTERS_SLICE = 35
SPARE_CLUSTERS_TOP = 48
SPARE_FAULTS = $(CHECKS_DIR)/spares
spare_check = $(PYTHON) $(FLOW_ROOT)/scripts/spare_check.py --lef $(CELL_LEFS)

.PHONY: spare-check spare-check-placed spare-check-fault

# Check the final slice and the top after its ECO against the records of detailed placement
spare-check:
	$(spare_check) --level billow_slice --clusters $(SPARE_CLUSTERS_SLICE) --def $(SLICE_RESULTS)/6_final.def \
	  --record $(SLICE_RESULTS)/3_spares.tsv --netlist $(SLICE_RESULTS)/6_final.v
	$(spare_check) --level billow_top --clusters $(SPARE_CLUSTERS_TOP) --def $(TOP_RESULTS)/7_eco.def \
	  --record $(TOP_RESULTS)/3_spares.tsv --netlist $(TOP_RESULTS)/7_eco.v

# Spares are not legalized yet after global placement, so they are PLACED there
spare-check-placed:
	$(spare_check) --level billow_slice --clusters $(SPARE_CLUSTERS_SLICE) --status PLACED \
	  --def $(SLICE_RESULTS)/3_3_place_gp.def --record $(SLICE_RESULTS)/3_3_spares.tsv

# Move input A of spare_00_nand2_1 from its tie net onto the first net that feeds a register's D pin, in a copy of
# the final slice. The copy has no netlist of its own, so the check runs without one.
spare-check-fault:
	mkdir -p $(SPARE_FAULTS)
	awk '/^NETS / { nets = 1 } \
	  nets && sub(/ \( spare_00_nand2_1 A \)/, "") { removed++ } \
	  nets && !moved && !/spare_/ && /\$$_[A-Z]*DFF[A-Z0-9_]* D \).*\+ USE SIGNAL/ { \
	    sub(/ \+ USE SIGNAL/, " ( spare_00_nand2_1 A ) + USE SIGNAL"); moved = 1; \
	    print "planted spare_00_nand2_1 A on net " $$2 > "/dev/stderr" } \
	  { print } \
	  END { exit !(removed == 1 && moved) }' $(SLICE_RESULTS)/6_final.def > $(SPARE_FAULTS)/planted.def || \
	  { echo "FAIL: the fault could not be planted in a copy of $(SLICE_RESULTS)/6_final.def"; exit 1; }
	if output=$$($(spare_check) --level billow_slice --clusters $(SPARE_CLUSTERS_SLICE) \
	    --def $(SPARE_FAULTS)/planted.def --record $(SLICE_RESULTS)/3_spares.tsv); then \
	  echo "$$output"; echo "FAIL: the check passed a spare input on a functional net"; exit 1; fi; \
	$(call expect_failure,'FAIL: spare_00_nand2_1 input A is on functional net')
	@echo "== the spare input on a functional net was found"
