# SYNTHESIS
# Each level's netlist and reports are rebuilt when the content of an input changes, not its
# date: the recipe for inputs.sha256 runs every time and rewrites the file only on a change.
SYNTH_LEVELS := trf_port tolosar_trf
SYNTH_JSON_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_FILES_trf_port := $(call SYNTH_JSON_FILES,designs/trf_port.json)
SYNTH_FILES_tolosar_trf := $(call SYNTH_JSON_FILES,design.json)
SYNTH_SDC_trf_port := constraints/trf_port.sdc
SYNTH_SDC_tolosar_trf := constraints/tolosar_trf.sdc

# A timing view of the hardened partition replaces its black box at the top when given
SYNTH_BLOCK_LIB_trf_port :=
SYNTH_BLOCK_LIB_tolosar_trf ?=

SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SYNTH_LIBS := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SYNTH_MACROS),$(SYNTH_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_REPORTS := results.txt estimate.txt paths.txt endpoints.txt cell_usage.txt design_rules.txt \
	counts.txt registers.tsv reference.v reference.v.boxes

.PHONY: synth eqcheck synth-force $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix eqcheck-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))
eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))

# RULES OF EACH LEVEL
define SYNTH_LEVEL
synth-$(1): build/$(1)/synth/$(1).v
eqcheck-$(1): build/$(1)/eqcheck/passed

build/$(1)/synth/inputs.sha256: synth-force
	@mkdir -p $$(@D)
	@{ gatesyn --version; sha256sum tools/synth.tcl /opt/signoff/sdc.tcl $$(SYNTH_SDC_$(1)) \
		$$(SYNTH_FILES_$(1)) $$(SYNTH_BLOCK_LIB_$(1)) $$(SYNTH_LIBS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth/$(1).v $(addprefix build/$(1)/synth/,$(SYNTH_REPORTS)) &: build/$(1)/synth/inputs.sha256
	rm -rf build/$(1)/synth/stages
	TMPDIR=/tmp gatesyn tools/synth.tcl $(1) build/$(1)/synth $$(SYNTH_SDC_$(1)) $$(SYNTH_BLOCK_LIB_$(1)) \
		-- $$(SYNTH_FILES_$(1)) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" build/$(1)/synth/synth.log

# The checker refuses inputs in its working folder and paths through a link, so each job runs
# in the real folder with copies of its inputs one folder below.
build/$(1)/eqcheck/passed: build/$(1)/synth/$(1).v tools/eqcheck_$(1).yaml
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp build/$(1)/synth/$(1).v build/$(1)/synth/reference.v build/$(1)/synth/reference.v.boxes $$(SYNTH_LIBS) $$(@D)/in/
	cp -r build/$(1)/synth/stages $$(@D)/in/stages
	cp tools/eqcheck_$(1).yaml $$(@D)/job.yaml
	cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep -h "Verdict" $$(@D)/eqcheck.out
	touch $$@
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call SYNTH_LEVEL,$(level))))
