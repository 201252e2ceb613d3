include tools/synth.mk
include tools/pnr.mk
include tools/scan.mk

.PHONY: all ci images check-layout test-layout

all: layout images check-layout

ci: check-layout test-layout

# PICTURES
# Drawn by OpenROAD from the placed DEF, since the layout's own database stays with the tool that made it.
IMAGE_WIDTH := 1000
images: doc/images/trf_port_placed.png doc/images/tolosar_trf_placed.png

doc/images/tolosar_trf_placed.png: build/trf_port/trf_port.lef
doc/images/%_placed.png: build/%/$(LAYOUT_LAST).def flow/picture.tcl flow/%.cfg.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_IN=$< IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_OUT=$@ \
		openroad -no_splash -no_init -exit flow/picture.tcl > build/$*/logs/picture.log 2>&1 \
		|| { tail -20 build/$*/logs/picture.log; exit 1; }

# TARGETS OF THE FLOORPLAN AND SCAN
check-layout: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/$(LAYOUT_LAST).def)
	python3 flow/check_layout_targets.py trf_port build/trf_port/$(LAYOUT_LAST).def
	python3 flow/check_layout_targets.py tolosar_trf build/tolosar_trf/$(LAYOUT_LAST).def

test-layout: tests/cases/layout_bad/trf_port.def
	python3 -m pytest -q tests/test_check_layout_targets.py

# The bad case takes the keep-out from the outline, so it follows the outline's numbers.
tests/cases/layout_bad/trf_port.def: tests/cases/layout_bad/make_case.py flow/outline.tcl flow/trf_port.cfg.tcl
	python3 tests/cases/layout_bad/make_case.py $@
