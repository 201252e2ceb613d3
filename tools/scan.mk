# SCAN SHIFT
# The chains of both levels are shifted in the simulator on the netlist of the last layout stage.
.PHONY: scan-shift test-scan-shift

scan-shift: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/$(LAYOUT_LAST).odb)
	SCAN_SHIFT_STAGE=$(LAYOUT_LAST) bash tools/run_scan_shift.sh $(LAYOUT_LEVELS)

test-scan-shift:
	python3 -m pytest -q tests/test_scan_shift.py
