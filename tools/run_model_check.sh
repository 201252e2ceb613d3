#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

bench=tolosar_trf_tb
log=${1:-build/model/model_check.log}
seed=${SEED:-1}
limit=${MODEL_CHECK_TIMEOUT:-3600}
python=${PYTHON:-python3}

# BENCH AND FILE LIST
for needed in "tb/$bench.sv" rtl/tolosar_trf.sv; do
  if [[ ! -f $needed ]]; then
    echo "run_model_check: $needed does not exist, so the model_check run cannot be built" >&2
    exit 2
  fi
done

# The design and bench files are those that sign-off builds, from design.json
list=build/model/files.f
mkdir -p build/model
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
"$python" - "$sram" > "$list" <<EOF
import json
import sys
design = json.load(open("design.json"))
print("+define+FUNCTIONAL")
for name in design["files"] + design["bench"]["files"]:
    print(name)
for model in ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]:
    print(sys.argv[1] + "/" + model)
EOF

# SIMULATION
mkdir -p "$(dirname "$log")"
echo "run_model_check: poppy sim -f $list --top $bench --seed $seed +test=model_check > $log"
status=0
timeout "$limit" poppy sim -f "$list" --top "$bench" --seed "$seed" --threads 1 +test=model_check \
  >"$log" 2>&1 || status=$?
if (( status != 0 )); then
  echo "run_model_check: poppy sim exited with status $status (124 is the ${limit} s time-out); last lines of $log:" >&2
  tail -n 20 "$log" >&2
  exit 1
fi

# READOUT CHECK
"$python" -m model.check_readout --quiet "$log"
