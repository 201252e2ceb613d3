#!/usr/bin/env bash
# Testbench runs in the simulator (poppy) with the clock pin probes of the phase check bound, on the RTL or on a
# folder with the final netlists of both levels.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tools/run_clock_phase.sh [--design JSON] [--netlists DIR] [--ports] [--out DIR] [TEST ...]"
design=design.json
netlists=
ports=0
out=build/clock_phase
seed=${SEED:-1}
limit=${CLOCK_PHASE_TIMEOUT:-900}

while (( $# )); do
  case $1 in
    --design) design=$2; shift 2 ;;
    --netlists) netlists=$2; shift 2 ;;
    --ports) ports=1; shift ;;
    --out) out=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
tests=("$@")
(( ${#tests[@]} )) || tests=(phase)
mkdir -p "$out"

# FILE LIST
# The netlists take the kit's cell models, which replace the bench's own clock gate model.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
python3 - "$kit" "$netlists" "$ports" "$design" > "$out/files.f" <<'EOF'
import json
import os
import sys

kit, netlists, ports = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
design = json.load(open(sys.argv[4]))
bench = design["bench"]["files"]
package = [name for name in design["files"] if name.endswith("trf_pkg.sv")]
bench_dir = os.path.dirname([name for name in bench if name.endswith("clock_phase_check.sv")][0])
if netlists:
    files = package + [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
             f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{netlists}/trf_port.v", f"{netlists}/tolosar_trf.v"]
    bench = [name for name in bench if "/models/" not in name]
else:
    files = list(design["files"])
for macro in ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
              "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]:
    files.append(f"{kit}/sg13g2_sram/verilog/{macro}.v")
files += bench
if not ports:
    files.append(f"{bench_dir}/clock_phase_pins.sv")
print("\n".join(files))
EOF

for name in $(cat "$out/files.f"); do
  [[ -f $name ]] || { echo "CLOCK PHASE FAIL: $name is missing"; exit 1; }
done

pins=(+clock_phase_pins)
(( ports )) && pins=()

# RUNS
status=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  timeout "$limit" poppy sim -DFUNCTIONAL -f "$out/files.f" --top tolosar_trf_tb --threads 2 --seed "$seed" \
    --stop-after-errors 10 +test="$test" +seed="$seed" +period_ns=6.4516 "${pins[@]}" > "$log" 2>&1 || true
  grep -m 12 "clock phase check on\|clock phase:" "$log" || true
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|^ERROR' "$log"; then
    echo "CLOCK PHASE PASS: $test"
  else
    echo "CLOCK PHASE FAIL: $test, see $log"
    status=1
  fi
done
exit $status
