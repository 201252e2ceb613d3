# PROJECT CHECKS
# What sign-off leaves to the project: flat timing of the top with its four partitions, skew and
# insertion delay across the levels, slew at every pin of each level's clock trees, and the floorplan
# figures of the final layouts. The driver runs its OpenROAD scripts in the router's shell and prints
# each figure against its limit.
CHECKS_THREADS := 4
CHECKS = python3 signoff/checks/run_checks.py --threads $(CHECKS_THREADS) --shell "bash tools/run_router_tcl.sh"

.PHONY: checks signoff test-signoff-checks clock-phase timestamp-unit event-counter-unit

checks:
	$(CHECKS)

test-signoff-checks:
	python3 -m pytest -q tests/test_signoff_checks.py

# CLOCK PHASE AND COUNTER CARRIES
# The phase check binds probes to every gate group's clock pins, which sign-off's bench may not, and
# runs on the RTL and on the final netlists that the checks extract. The unit benches of the timestamp
# and of the ranker's event counter deposit counts just short of each carry and of saturation, which the
# top-level bench would need 2^32 cycles to reach.
clock-phase:
	bash tools/run_clock_phase.sh --out build/clock_phase/rtl phase workload
	bash tools/run_clock_phase.sh --netlists build/checks/views --out build/clock_phase/final phase

timestamp-unit:
	bash tools/run_unit_bench.sh timestamp

event-counter-unit:
	bash tools/run_unit_bench.sh event_counter

# SIGN-OFF
# Both levels are laid out again from their synthesized netlists: without the stage hashes every
# stage reruns, the partition's views included, and then the ECO of release 1.3 on the top. Then
# sign-off of the partition, the top and the ECO, the exceptions of every level, the project's checks
# on release 1.2's top and on the ECO's top, the reset check, the scan shift, the clock phase runs,
# the unit benches of the timestamp and the event counter, the strict antenna deck on both tops' GDS
# and the ECO's list of swept gates all run, and the target fails if any failed. A release passes
# SIGNOFF_ARGS=--release for the command's release bars.
SIGNOFF_ARGS ?=
SIGNOFF_HASHES = $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),build/$(level)/$(stage).sha256)) \
	build/trf_port/abstract.sha256 build/eco/src.sha256 build/eco/synth/inputs.sha256 build/eco/eco.sha256

signoff:
	rm -f $(SIGNOFF_HASHES)
	$(MAKE) layout gds eco
	status=0; \
	signoff run signoff/trf_port.toml $(SIGNOFF_ARGS) --out build/signoff/trf_port || status=1; \
	signoff run signoff/tolosar_trf.toml $(SIGNOFF_ARGS) --out build/signoff/tolosar_trf || status=1; \
	signoff run signoff/tolosar_trf_eco.toml $(SIGNOFF_ARGS) --out build/signoff/tolosar_trf_eco || status=1; \
	python3 signoff/checks/exceptions.py build/signoff || status=1; \
	$(CHECKS) --step reset_check="bash tools/run_reset_check.sh" --step scan_shift="$(MAKE) scan-shift" \
		--step clock_phase="$(MAKE) clock-phase" --step timestamp_unit="$(MAKE) timestamp-unit" \
		--step event_counter_unit="$(MAKE) event-counter-unit" || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) antenna-strict || status=1; \
	$(MAKE) eco-antenna-strict || status=1; \
	exit $$status

# CHECKS OF THE ECO'S TOP
# The same checks on the ECO's top, with the patched copy's RTL and bench, and the ECO's own chain
# report for the scan shift.
ECO_CHECKS_OUT := build/checks_eco

.PHONY: eco-checks eco-clock-phase eco-frozen eco-frozen-check

eco-checks: build/eco/final.def
	$(CHECKS) --top-def build/eco/final.def --config signoff/tolosar_trf_eco.toml --out $(ECO_CHECKS_OUT) \
		--step reset_check="bash tools/run_reset_check.sh build/eco/src build/eco/reset_check" \
		--step scan_shift="$(MAKE) eco-scan-shift" --step clock_phase="$(MAKE) eco-clock-phase" \
		--step swept_gates="$(MAKE) eco-frozen-check" --step new_paths="$(MAKE) eco-paths"

eco-clock-phase: build/eco/design.json
	bash tools/run_clock_phase.sh --design build/eco/design.json --out build/eco/clock_phase/rtl phase workload
	bash tools/run_clock_phase.sh --design build/eco/design.json --netlists $(ECO_CHECKS_OUT)/views \
		--out build/eco/clock_phase/final phase

# Setup and hold of the ECO's new paths at both corners, flat, from the checks' views
.PHONY: eco-paths
eco-paths:
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_VIEWS=$(ECO_CHECKS_OUT)/views CHECK_MACROS="$(SYNTH_MACROS)" \
		CHECK_SDC="constraints/func_mode.sdc constraints/tolosar_trf.sdc" ECO_PATHS_OUT=$(ECO_CHECKS_OUT)/eco_paths_$$corner.txt \
		bash tools/run_router_tcl.sh 4 $(ECO_CHECKS_OUT)/eco_paths_$$corner.log flow/eco_paths.tcl || exit 1; \
	done
	cat $(ECO_CHECKS_OUT)/eco_paths_slow.txt $(ECO_CHECKS_OUT)/eco_paths_fast.txt

# The [frozen] table of the ECO's configuration lists the gates that the ECO swept.
eco-frozen: build/eco/final.def
	python3 flow/eco_frozen.py build/eco/reports/eco_swept.txt --out signoff/tolosar_trf_eco.frozen.toml

eco-frozen-check: build/eco/final.def
	python3 flow/eco_frozen.py build/eco/reports/eco_swept.txt --out signoff/tolosar_trf_eco.frozen.toml --check
