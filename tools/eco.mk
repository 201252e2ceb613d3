# RELEASE 1.3 ECO
# A functional change of the top, made on release 1.2's routed top without touching its RTL, bench,
# model or flow. make applies the patches in eco/ to a copy of rtl/, tb/ and model/, synthesizes the
# copy with the project's synthesis script, and writes the ECO's layout under build/eco from the top's
# final database, which stays as it is. Stages rerun when the content of an input changes.
ECO := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_HASHES := eco/base.sha256
ECO_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/design.json)

.PHONY: eco eco-copy eco-synth eco-base eco-equivalence eco-scan-shift eco-signoff-function test-eco

eco: $(ECO)/final.def $(ECO)/final.gds

# BASE
# The ECO starts from release 1.2's final layouts, which must come out of the flow bit for bit.
eco-base: $(ECO)/base.ok

$(ECO)/base.ok: build/trf_port/final.def build/tolosar_trf/final.def $(ECO_BASE_HASHES)
	@mkdir -p $(@D)
	sha256sum --check --strict $(ECO_BASE_HASHES)
	touch $@

# PATCHED COPY
# design.json of the copy names the patched files under build/eco/src and the others where they are.
eco-copy: $(ECO)/design.json

$(ECO)/src.sha256: synth-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) design.json $$(find rtl tb model -type f -not -path '*__pycache__*' | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/design.json: $(ECO)/src.sha256
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb model $(ECO)/src/
	find $(ECO)/src -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO)/src < $$patch || exit 1; done
	python3 -c 'import json, sys; \
		design = json.load(open("design.json")); \
		copy = lambda name: sys.argv[1] + "/" + name if name.split("/")[0] in ("rtl", "tb", "model") else name; \
		design["files"] = [copy(name) for name in design["files"]]; \
		design["bench"]["files"] = [copy(name) for name in design["bench"]["files"]]; \
		design["model"] = copy(design["model"]); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO)/src $@

# SYNTHESIS OF THE COPY
eco-synth: $(ECO)/synth/tolosar_trf.v

$(ECO)/synth/inputs.sha256: $(ECO)/design.json synth-force
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum tools/synth.tcl /opt/signoff/sdc.tcl $(SYNTH_SDC_tolosar_trf) \
		$(ECO_FILES) $(SYNTH_LIBS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth/tolosar_trf.v: $(ECO)/synth/inputs.sha256
	rm -rf $(ECO)/synth/stages
	TMPDIR=/tmp gatesyn tools/synth.tcl tolosar_trf $(ECO)/synth $(SYNTH_SDC_tolosar_trf) \
		-- $(ECO_FILES) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO)/synth/synth.log

# PATCH
# The new and changed registers' fan-in cones of the copy's netlist, matched by function onto the
# routed top's nets, with the new registers' scan stitching and diodes.
ECO_LEF = $(GDS_PLATFORM)/lef/sg13g2_tech.lef $(GDS_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(GDS_MACROS),$(GDS_SRAMS)/lef/$(macro).lef) build/trf_port/trf_port.lef

$(ECO)/patch/patch.tcl $(ECO)/patch/chains.txt &: $(ECO)/synth/tolosar_trf.v \
		$(ECO)/base.ok flow/eco_patch.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py --new $(ECO)/synth/tolosar_trf.v \
		--layout build/tolosar_trf/final.def --liberty $(word 1,$(SYNTH_LIBS)) \
		--tech-lef $(word 1,$(ECO_LEF)) --cell-lef $(word 2,$(ECO_LEF)) $(addprefix --lef ,$(wordlist 3,9,$(ECO_LEF))) \
		--block trf_port --inserted-port 'scan_out*' --chains build/tolosar_trf/reports/6_scan_chains.txt \
		--tcl $(ECO)/patch/patch.tcl --chains-out $(ECO)/patch/chains.txt --summary $(ECO)/patch/summary.txt \
		> $(ECO)/patch/patch.log 2>&1 || { tail -20 $(ECO)/patch/patch.log; exit 1; }
	@grep -h "registers\|gates\|diodes" $(ECO)/patch/summary.txt | grep -v "^  "

# LAYOUT
$(ECO)/eco.sha256: layout-force $(ECO)/patch/patch.tcl build/tolosar_trf/final.odb $(LAYOUT_VIEWS_tolosar_trf)
	@mkdir -p $(ECO)/logs
	@{ $(PNR) --version; sha256sum flow/eco.tcl $(LAYOUT_SHARED) $(LAYOUT_HOOKS) $(LAYOUT_SOURCES_11_finish) \
		flow/tolosar_trf.cfg.tcl $(call LAYOUT_SDC,tolosar_trf) $(ECO)/patch/patch.tcl build/tolosar_trf/final.odb \
		$(LAYOUT_VIEWS_tolosar_trf); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/eco.sha256
	LEVEL=tolosar_trf SDC_FILE=$(call LAYOUT_SDC,tolosar_trf) PNR_HOOKS=$(LAYOUT_HOOKS) PNR_SIGNOFF_AIM=$(PNR_SIGNOFF_AIM) \
		DB_IN=build/tolosar_trf/final.odb ECO_OUT=$(ECO) ECO_PATCH=$(ECO)/patch/patch.tcl \
		$(PNR) -threads $(PNR_THREADS) -exit -log $(ECO)/logs/eco.log flow/eco.tcl \
		> /dev/null 2>&1 || { tail -20 $(ECO)/logs/eco.log; exit 1; }
	@cat $(ECO)/reports/eco_detail_route_summary.txt
	mkdir -p $(ECO)/reports && cp $(ECO)/patch/chains.txt $(ECO)/reports/6_scan_chains.txt

$(ECO)/final.gds: $(ECO)/final.def flow/gds_merge.py build/trf_port/trf_port.lef build/trf_port/final.gds
	$(PYTHON_EXE) flow/gds_merge.py $< $@ --map $(GDS_PLATFORM)/sg13g2.map \
		$(addprefix --lef ,$(GDS_LEF) build/trf_port/trf_port.lef) \
		$(addprefix --cells ,$(GDS_CELLS) build/trf_port/final.gds) \
		> $(ECO)/logs/gds.log 2>&1 || { tail -20 $(ECO)/logs/gds.log; exit 1; }

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, as for the levels.
eco-equivalence: $(ECO)/eqcheck_final/passed

$(ECO)/eqcheck_final/passed: $(ECO)/final.v tools/eqcheck_final_tolosar_trf.yaml $(ECO)/design.json
	rm -rf $(@D)
	mkdir -p $(@D)/in
	TMPDIR=/tmp gatesyn ref --top tolosar_trf --blackbox trf_port $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(@D)/reference.findings -o $(@D)/in/reference.v $(ECO_FILES) > $(@D)/reference.log 2>&1 \
		|| { tail -5 $(@D)/reference.log; exit 1; }
	$(EQUIVALENCE_DROP_SCAN) $(ECO)/final.v > $(@D)/in/tolosar_trf.v
	cp $(SYNTH_LIBS) $(@D)/in/
	cp tools/eqcheck_final_tolosar_trf.yaml $(@D)/job.yaml
	@status=0; cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; \
	case $$status in \
	0) echo "ECO EQUIVALENCE PASS" ;; \
	1) echo "ECO EQUIVALENCE FAIL: the ECO's netlist differs from the patched RTL"; exit 1 ;; \
	*) echo "ECO EQUIVALENCE FAIL: not proved (exit $$status)"; exit 1 ;; \
	esac
	touch $@

# SCAN SHIFT
# Through the ECO's chains, by its own chain report, with the partition's netlist inside.
eco-scan-shift: $(ECO)/final.v build/trf_port/$(LAYOUT_LAST).odb
	rm -rf $(ECO)/netlists
	mkdir -p $(ECO)/netlists
	cp $(ECO)/final.v $(ECO)/netlists/tolosar_trf.v
	cp $(ECO)/reports/6_scan_chains.txt $(ECO)/netlists/tolosar_trf.chains.txt
	echo "read_db build/trf_port/$(LAYOUT_LAST).odb" > $(ECO)/netlists/trf_port.tcl
	echo "write_verilog $(ECO)/netlists/trf_port.v" >> $(ECO)/netlists/trf_port.tcl
	$(PNR) -exit $(ECO)/netlists/trf_port.tcl > $(ECO)/netlists/trf_port.log 2>&1 || { tail -5 $(ECO)/netlists/trf_port.log; exit 1; }
	cp build/trf_port/reports/6_scan_chains.txt $(ECO)/netlists/trf_port.chains.txt
	bash tools/run_scan_shift.sh --netlists $(ECO)/netlists --out $(ECO)/scan_shift tolosar_trf

# FUNCTION
eco-signoff-function: $(ECO)/design.json
	signoff run signoff/tolosar_trf_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out build/signoff/ci_tolosar_trf_eco_function

test-eco:
	python3 -m pytest -q tests/test_eco_patch.py
