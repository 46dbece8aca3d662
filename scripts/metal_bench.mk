# Release 1.5 bench: case files, unit test of the error status and planted faults

METAL_CASES = referrors readerror readwrite firstbeat readreset readbadpacket

# Write release 1.5's case files from its model into tests/cases
.PHONY: metal-cases
metal-cases: $(METAL_SRC)/applied
	$(PYTHON) $(METAL_SRC)/model/gen_cases.py $(addprefix --run ,$(METAL_CASES)) --out $(ROOT)/tests/cases

# Test the release 1.5 model in its copy
.PHONY: test-model-metal
test-model-metal: $(METAL_SRC)/applied
	cd $(METAL_SRC) && $(PYTHON) -m pytest -q tests/test_model.py
