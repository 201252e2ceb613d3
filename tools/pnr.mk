# LAYOUT
# Each stage of a level writes build/LEVEL/STAGE.odb and .def, and reruns when the content of an
# input changes, not its date: the recipe for STAGE.sha256 runs every time and rewrites the file
# only on a change. A stage that is added to LAYOUT_STAGES follows on from the one before it.
PNR := laypnr
PNR_THREADS := 6
LAYOUT_LEVELS := trf_port tolosar_trf
LAYOUT_STAGES := 1_floorplan 2_scan 3_macros 4_pins 5_grid 6_global 7_detail \
	8_clock 9_global_route 10_detail_route 11_finish
LAYOUT_SHARED := flow/load.tcl flow/platform.tcl flow/outline.tcl
LAYOUT_CORNERS := slow typical fast

# The router's own settings, read by every stage after the constraints
LAYOUT_HOOKS := tools/pnr_hooks.tcl

# Sign-off is the judge of timing, so the stages time by Liberty and leave the router's sign-off aim off.
# The aim reads the channel-table SRAM clock-to-output at 6.61 ns where Liberty and sign-off give
# 5.58 ns, so the table read can never close under it. Set 1 only to compare a layout against it.
PNR_SIGNOFF_AIM ?= 0

# Scripts that some stages source beside the shared ones
LAYOUT_SOURCES_8_clock := flow/report.tcl flow/clock_arrival.tcl
LAYOUT_SOURCES_9_global_route := $(LAYOUT_SOURCES_8_clock)
LAYOUT_SOURCES_10_detail_route := $(LAYOUT_SOURCES_8_clock)
LAYOUT_SOURCES_11_finish := $(LAYOUT_SOURCES_8_clock)

# Scripts and tables that one level's stage reads beside those
LAYOUT_SOURCES_trf_port_6_global := flow/unit_guides.tcl build/trf_port/units.tsv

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
build/$(1)/$(2).sha256: layout-force $(if $(3),build/$(1)/$(3).odb,$(call LAYOUT_NETLIST,$(1))) $(LAYOUT_VIEWS_$(1)) \
		$(LAYOUT_SOURCES_$(1)_$(2))
	@mkdir -p build/$(1)/logs
	@{ $(PNR) --version; echo "signoff aim $(PNR_SIGNOFF_AIM)"; \
		sha256sum $(call LAYOUT_SCRIPT,$(1),$(2)) $(LAYOUT_SHARED) $(LAYOUT_HOOKS) $(LAYOUT_SOURCES_$(2)) $(LAYOUT_SOURCES_$(1)_$(2)) \
		flow/$(1).cfg.tcl $(call LAYOUT_SDC,$(1)) $(if $(3),build/$(1)/$(3).odb,$(call LAYOUT_NETLIST,$(1))) $(LAYOUT_VIEWS_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(2).odb build/$(1)/$(2).def &: build/$(1)/$(2).sha256
	LEVEL=$(1) SDC_FILE=$(call LAYOUT_SDC,$(1)) PNR_HOOKS=$(LAYOUT_HOOKS) PNR_SIGNOFF_AIM=$(PNR_SIGNOFF_AIM) \
		$(if $(3),DB_IN=build/$(1)/$(3).odb,SYNTH_NETLIST_FILES=$(call LAYOUT_NETLIST,$(1))) \
		$(PNR) -threads $(PNR_THREADS) -exit -log build/$(1)/logs/$(2).log $(call LAYOUT_SCRIPT,$(1),$(2)) \
		> /dev/null 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
endef

define LAYOUT_LEVEL
layout-$(1): build/$(1)/final.def
$(foreach pair,$(LAYOUT_PAIRS),$(eval $(call LAYOUT_STAGE,$(1),$(word 1,$(subst :, ,$(pair))),$(filter-out -,$(word 2,$(subst :, ,$(pair)))))))

# The last stage's database and DEF are the level's final ones.
build/$(1)/final.odb build/$(1)/final.def &: build/$(1)/$(LAYOUT_LAST).odb build/$(1)/$(LAYOUT_LAST).def
	cp build/$(1)/$(LAYOUT_LAST).odb build/$(1)/final.odb
	cp build/$(1)/$(LAYOUT_LAST).def build/$(1)/final.def
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call LAYOUT_LEVEL,$(level))))

# PARTITION VIEWS
# One session a corner, so that each timing view holds its own corner's delays. The views are
# written from constraints without driving cells, which the model would count into every arc.
abstract-trf_port: $(LAYOUT_VIEWS_tolosar_trf)

build/trf_port/views.sdc: $(call LAYOUT_SDC,trf_port)
	sed -e '/set_driving_cell/d' $< > $@

# The views take their own hooks in place of the stages' ones.
LAYOUT_VIEW_HOOKS := tools/pnr_views.tcl

build/trf_port/abstract.sha256: layout-force build/trf_port/final.odb build/trf_port/views.sdc
	@{ $(PNR) --version; sha256sum flow/abstract.tcl $(LAYOUT_SHARED) $(LAYOUT_VIEW_HOOKS) flow/trf_port.cfg.tcl \
		build/trf_port/views.sdc build/trf_port/final.odb; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_VIEWS_tolosar_trf) &: build/trf_port/abstract.sha256
	for corner in $(LAYOUT_CORNERS); do \
		LEVEL=trf_port CORNER=$$corner SDC_FILE=build/trf_port/views.sdc DB_IN=build/trf_port/final.odb \
		PNR_HOOKS=$(LAYOUT_VIEW_HOOKS) \
		$(PNR) -threads $(PNR_THREADS) -exit -log build/trf_port/logs/abstract_$$corner.log flow/abstract.tcl \
		> /dev/null 2>&1 || { tail -20 build/trf_port/logs/abstract_$$corner.log; exit 1; }; \
	done
