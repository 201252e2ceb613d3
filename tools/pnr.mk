# LAYOUT
# Each stage of a level writes build/LEVEL/STAGE.odb and .def, and reruns when the content of an
# input changes, not its date: the recipe for STAGE.sha256 runs every time and rewrites the file
# only on a change. A stage that is added to LAYOUT_STAGES follows on from the one before it.
PNR := laypnr
PNR_THREADS := 6
LAYOUT_LEVELS := trf_port tolosar_trf
LAYOUT_STAGES := 1_floorplan 2_scan 3_macros 4_pins 5_grid 6_global 7_detail
LAYOUT_SHARED := flow/load.tcl flow/platform.tcl flow/outline.tcl
LAYOUT_CORNERS := slow fast

LAYOUT_NETLIST = build/$(1)/synth/$(1).v
LAYOUT_SDC = constraints/$(1).sdc
LAYOUT_SCRIPT = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
LAYOUT_LAST := $(lastword $(LAYOUT_STAGES))

# Each stage paired with the one before it, as STAGE:PREVIOUS, the first with -
LAYOUT_PAIRS := $(filter-out :%,$(join $(LAYOUT_STAGES),$(addprefix :,- $(LAYOUT_STAGES))))

# The top reads the partition's abstract and timing views
LAYOUT_VIEWS_trf_port :=
LAYOUT_VIEWS_tolosar_trf := build/trf_port/trf_port.lef $(foreach corner,$(LAYOUT_CORNERS),build/trf_port/trf_port_$(corner).lib)

.PHONY: layout layout-force $(addprefix layout-,$(LAYOUT_LEVELS)) abstract-trf_port

layout: $(addprefix layout-,$(LAYOUT_LEVELS))

# ONE STAGE
# $(1) level, $(2) stage, $(3) the stage before it, or nothing for the first
define LAYOUT_STAGE
build/$(1)/$(2).sha256: layout-force $(if $(3),build/$(1)/$(3).odb,$(call LAYOUT_NETLIST,$(1))) $(LAYOUT_VIEWS_$(1))
	@mkdir -p build/$(1)/logs
	@{ $(PNR) --version; sha256sum $(call LAYOUT_SCRIPT,$(1),$(2)) $(LAYOUT_SHARED) flow/$(1).cfg.tcl \
		$(call LAYOUT_SDC,$(1)) $(if $(3),build/$(1)/$(3).odb,$(call LAYOUT_NETLIST,$(1))) $(LAYOUT_VIEWS_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/$(2).sha256
	LEVEL=$(1) SDC_FILE=$(call LAYOUT_SDC,$(1)) \
		$(if $(3),DB_IN=build/$(1)/$(3).odb,SYNTH_NETLIST_FILES=$(call LAYOUT_NETLIST,$(1))) \
		$(PNR) -threads $(PNR_THREADS) -exit -log build/$(1)/logs/$(2).log $(call LAYOUT_SCRIPT,$(1),$(2)) \
		> /dev/null 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
endef

define LAYOUT_LEVEL
layout-$(1): build/$(1)/$(LAYOUT_LAST).def
$(foreach pair,$(LAYOUT_PAIRS),$(eval $(call LAYOUT_STAGE,$(1),$(word 1,$(subst :, ,$(pair))),$(filter-out -,$(word 2,$(subst :, ,$(pair)))))))
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call LAYOUT_LEVEL,$(level))))

# PARTITION VIEWS
# One session a corner, so that each timing view holds its own corner's delays.
abstract-trf_port: $(LAYOUT_VIEWS_tolosar_trf)

build/trf_port/abstract.sha256: layout-force build/trf_port/$(LAYOUT_LAST).odb
	@{ $(PNR) --version; sha256sum flow/abstract.tcl $(LAYOUT_SHARED) flow/trf_port.cfg.tcl \
		$(call LAYOUT_SDC,trf_port) build/trf_port/$(LAYOUT_LAST).odb; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_VIEWS_tolosar_trf) &: build/trf_port/abstract.sha256
	for corner in $(LAYOUT_CORNERS); do \
		LEVEL=trf_port CORNER=$$corner SDC_FILE=$(call LAYOUT_SDC,trf_port) DB_IN=build/trf_port/$(LAYOUT_LAST).odb \
		$(PNR) -threads $(PNR_THREADS) -exit -log build/trf_port/logs/abstract_$$corner.log flow/abstract.tcl \
		> /dev/null 2>&1 || { tail -20 build/trf_port/logs/abstract_$$corner.log; exit 1; }; \
	done
