# HAND-OFF VIEWS
# The views for chip integration are collected in build/handoff. A view is written again when the
# content of an input changes, not its date: the recipes for the .sha256 files run every time and
# rewrite them only on a change.
HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_LEFS_trf_port := $(foreach macro,$(SYNTH_MACROS),$(SYNTH_KIT)/sg13g2_sram/lef/$(macro).lef)
HANDOFF_LEFS_tolosar_trf := $(HANDOFF_LEFS_trf_port) build/trf_port/trf_port.lef
HANDOFF_ABSTRACT_trf_port :=
HANDOFF_ABSTRACT_tolosar_trf := $(HANDOFF)/tolosar_trf.lef
HANDOFF_FILES := tolosar_trf.gds tolosar_trf.lef $(foreach corner,$(LAYOUT_CORNERS),tolosar_trf_$(corner).lib) \
	$(foreach level,$(LAYOUT_LEVELS),$(level).v $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(level)_$(corner).spef)) \
	tolosar_trf.func.sdc tolosar_trf.shift.sdc

.PHONY: handoff handoff-force eqcheck-final $(addprefix eqcheck-final-,$(LAYOUT_LEVELS))

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# NETLIST, ABSTRACT AND PARASITICS OF EACH LEVEL
define HANDOFF_LEVEL
build/$(1)/handoff/netlist.sha256: handoff-force build/$(1)/final.odb
	@mkdir -p $$(@D)
	@{ $(PNR) --version; sha256sum flow/handoff_netlist.tcl build/$(1)/final.odb; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF)/$(1).v $(HANDOFF_ABSTRACT_$(1)) &: build/$(1)/handoff/netlist.sha256
	@mkdir -p $(HANDOFF)
	DB_IN=build/$(1)/final.odb NETLIST_OUT=$(HANDOFF)/$(1).v $(if $(HANDOFF_ABSTRACT_$(1)),LEF_OUT=$(HANDOFF_ABSTRACT_$(1))) \
		$(PNR) -threads $(HANDOFF_THREADS) -exit -log build/$(1)/handoff/netlist.log flow/handoff_netlist.tcl \
		> /dev/null 2>&1 || { tail -20 build/$(1)/handoff/netlist.log; exit 1; }

# The project checks' extraction of the final DEF gives the parasitics.
build/$(1)/handoff/extract.sha256: handoff-force build/$(1)/final.def $(filter build/%,$(HANDOFF_LEFS_$(1)))
	@mkdir -p $$(@D)
	@{ $(PNR) --version; sha256sum signoff/checks/extract.tcl flow/platform.tcl build/$(1)/final.def \
		$(HANDOFF_LEFS_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) &: build/$(1)/handoff/extract.sha256
	rm -rf build/$(1)/handoff/extract
	mkdir -p build/$(1)/handoff/extract $(HANDOFF)
	CHECK_LEVEL=$(1) CHECK_OUT=build/$(1)/handoff/extract CHECK_DEF=build/$(1)/final.def CHECK_LEFS="$(HANDOFF_LEFS_$(1))" \
		$(PNR) -threads $(HANDOFF_THREADS) -exit -log build/$(1)/handoff/extract.log signoff/checks/extract.tcl \
		> /dev/null 2>&1 || { tail -20 build/$(1)/handoff/extract.log; exit 1; }
	mv $(foreach corner,$(HANDOFF_SPEF_CORNERS),build/$(1)/handoff/extract/$(1)_$(corner).spef) $(HANDOFF)/
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call HANDOFF_LEVEL,$(level))))

# TIMING VIEWS OF THE TOP
# One session a corner, from constraints without driving cells, as for the partition's views. The
# slow and fast sessions read the hand-off parasitics, the typical one extracts its own.
build/tolosar_trf/handoff/views.sdc: $(call LAYOUT_SDC,tolosar_trf)
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

build/tolosar_trf/handoff/timing.sha256: handoff-force build/tolosar_trf/final.odb build/tolosar_trf/handoff/views.sdc \
		$(filter %.lib,$(LAYOUT_VIEWS_tolosar_trf)) $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/tolosar_trf_$(corner).spef)
	@{ $(PNR) --version; sha256sum flow/handoff_timing.tcl flow/platform.tcl flow/outline.tcl flow/tolosar_trf.cfg.tcl \
		$(LAYOUT_VIEW_HOOKS) /opt/signoff/sdc.tcl $(filter-out handoff-force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define HANDOFF_TIMING
$(HANDOFF)/tolosar_trf_$(1).lib: build/tolosar_trf/handoff/timing.sha256
	LEVEL=tolosar_trf CORNER=$(1) DB_IN=build/tolosar_trf/final.odb SDC_FILE=build/tolosar_trf/handoff/views.sdc \
		PNR_HOOKS=$(LAYOUT_VIEW_HOOKS) LIB_OUT=$$@ \
		$(if $(filter $(1),$(HANDOFF_SPEF_CORNERS)),SPEF_IN=$(HANDOFF)/tolosar_trf_$(1).spef,SPEF_OUT=build/tolosar_trf/handoff/$(1).spef) \
		$(PNR) -threads $(HANDOFF_THREADS) -exit -log build/tolosar_trf/handoff/timing_$(1).log flow/handoff_timing.tcl \
		> /dev/null 2>&1 || { tail -20 build/tolosar_trf/handoff/timing_$(1).log; exit 1; }
endef
$(foreach corner,$(LAYOUT_CORNERS),$(eval $(call HANDOFF_TIMING,$(corner))))

# LAYOUT AND CONSTRAINTS
$(HANDOFF)/tolosar_trf.gds: build/tolosar_trf/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tolosar_trf.func.sdc: $(call LAYOUT_SDC,tolosar_trf) constraints/func_mode.sdc
	@mkdir -p $(@D)
	{ cat $<; echo; cat constraints/func_mode.sdc; } > $@

$(HANDOFF)/tolosar_trf.shift.sdc: constraints/tolosar_trf_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# EQUIVALENCE OF THE FINAL NETLISTS
# The hand-off netlist of each level is proved against the RTL, with scan enable held low and the
# scan outputs taken off both sides. The top takes the partitions as black boxes. A test may give
# another netlist and folder on the command line.
EQUIVALENCE_NETLIST_trf_port := $(HANDOFF)/trf_port.v
EQUIVALENCE_NETLIST_tolosar_trf := $(HANDOFF)/tolosar_trf.v
EQUIVALENCE_DIR_trf_port := build/trf_port/eqcheck_final
EQUIVALENCE_DIR_tolosar_trf := build/tolosar_trf/eqcheck_final
EQUIVALENCE_BOXES_trf_port :=
EQUIVALENCE_BOXES_tolosar_trf := --blackbox trf_port

# The netlist copy keeps the scan output nets as wires, so the chains' last buffers stay.
EQUIVALENCE_DROP_SCAN := sed -z -e 's/,\n *scan_out);/);/' -e 's/\n *scan_out,\n/\n/' \
	-e 's/\n output \(\[[0-9]*:0\] \)\?scan_out;/\n wire \1scan_out;/'

eqcheck-final: $(addprefix eqcheck-final-,$(LAYOUT_LEVELS))

# The checker refuses inputs in its working folder and paths through a link, so the job runs in
# the real folder with its inputs one folder below. Exit 1 is a difference; any other failure
# leaves the netlist unproved.
define EQUIVALENCE_LEVEL
eqcheck-final-$(1): $(EQUIVALENCE_DIR_$(1))/passed

$(EQUIVALENCE_DIR_$(1))/passed: $(EQUIVALENCE_NETLIST_$(1)) tools/eqcheck_final_$(1).yaml $(SYNTH_FILES_$(1))
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	TMPDIR=/tmp gatesyn ref --top $(1) $(EQUIVALENCE_BOXES_$(1)) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $$(@D)/reference.findings -o $$(@D)/in/reference.v $(SYNTH_FILES_$(1)) > $$(@D)/reference.log 2>&1 \
		|| { tail -5 $$(@D)/reference.log; exit 1; }
	$(EQUIVALENCE_DROP_SCAN) $(EQUIVALENCE_NETLIST_$(1)) > $$(@D)/in/$(1).v
	cp $(SYNTH_LIBS) $$(@D)/in/
	cp tools/eqcheck_final_$(1).yaml $$(@D)/job.yaml
	@status=0; cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	case $$$$status in \
	0) echo "FINAL EQUIVALENCE PASS: $(1)" ;; \
	1) echo "FINAL EQUIVALENCE FAIL: $(1) differs from the RTL"; exit 1 ;; \
	*) echo "FINAL EQUIVALENCE FAIL: $(1) not proved (exit $$$$status)"; exit 1 ;; \
	esac
	touch $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call EQUIVALENCE_LEVEL,$(level))))

# EQUIVALENCE OF BOTH NETLISTS OF EACH LEVEL
.PHONY: equivalence
equivalence: eqcheck eqcheck-final
