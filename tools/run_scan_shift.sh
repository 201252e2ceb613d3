#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tools/run_scan_shift.sh [--netlists DIR] [--out DIR] [LEVEL ...]"
netlists=
out=build/scan_shift
stage=${SCAN_SHIFT_STAGE:-}
seed=${SEED:-1}
limit=${SCAN_SHIFT_TIMEOUT:-600}
python=${PYTHON:-python3}

while (( $# )); do
  case $1 in
    --netlists) netlists=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
levels=("$@")
(( ${#levels[@]} )) || levels=(trf_port tolosar_trf)

# The top is simulated with the partition's netlist inside.
declare -A partitions=([tolosar_trf]=trf_port)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
sram_models=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal)

# NETLIST OF A MODULE
# From the router's database of the last stage unless a folder of netlists is given. The chain report
# is copied alongside, so that both come from the same build.
fetch() {
  local module=$1 folder=$2 database
  if [[ -n $netlists ]]; then
    cp "$netlists/$module.v" "$folder/$module.v" && cp "$netlists/$module.chains.txt" "$folder/$module.chains.txt"
    return
  fi
  if [[ -n $stage ]]; then
    database=build/$module/$stage.odb
  else
    database=$(ls build/"$module"/[0-9]*_*.odb 2>/dev/null | sort -V | tail -1)
  fi
  if [[ -z $database || ! -f $database ]]; then
    echo "no layout database for $module (${database:-build/$module/*.odb})"
    return 1
  fi
  cat > "$folder/$module.tcl" <<EOF
read_db $database
write_verilog $folder/$module.v
EOF
  if ! laypnr -exit "$folder/$module.tcl" > "$folder/$module.export.log" 2>&1; then
    tail -5 "$folder/$module.export.log"
    return 1
  fi
  [[ -s $folder/$module.v ]] || { echo "$database gave no netlist"; return 1; }
  cp "build/$module/reports/6_scan_chains.txt" "$folder/$module.chains.txt" || return 1
  echo "$module: $database"
}

# ONE LEVEL
check_level() {
  local level=$1 folder=$out/$1 module status
  local modules=("$level" ${partitions[$level]:-})
  rm -rf "$folder"
  mkdir -p "$folder"

  local bench_args=(--level "$level" --out "$folder" --cells "$cells/sg13g2_stdcell.v")
  for module in "${modules[@]}"; do
    fetch "$module" "$folder" || return 1
    bench_args+=(--netlist "$folder/$module.v" --chains "$module=$folder/$module.chains.txt")
  done

  status=0
  "$python" flow/scan_shift_bench.py "${bench_args[@]}" > "$folder/trace.txt" || status=$?
  cat "$folder/trace.txt"
  (( status != 2 )) && [[ -f $folder/bench.env ]] || return 1

  {
    echo "+define+FUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    for model in "${sram_models[@]}"; do
      echo "$srams/$model.v"
    done
    for module in "${modules[@]}"; do
      echo "$folder/$module.v"
    done
    echo "$folder/scan_shift_dut.sv"
    echo tb/scan_shift_tb.sv
  } > "$folder/files.f"

  # shellcheck disable=SC1091
  source "$folder/bench.env"
  local simulation=0
  timeout "$limit" poppy sim -f "$folder/files.f" --top scan_shift_tb -G CHAINS="$CHAINS" -G CYCLES="$CYCLES" \
    +lengths="$folder/chain_lengths.hex" --seed "$seed" --threads 2 > "$folder/sim.log" 2>&1 || simulation=$?
  if (( simulation != 0 )); then
    tail -20 "$folder/sim.log"
    echo "poppy sim exited with status $simulation (124 is the ${limit} s time-out)"
    return 1
  fi
  sed -n '/^chain /p; /^ *[0-9]/p; /^SCAN SHIFT/p' "$folder/sim.log"
  grep -q "^SCAN SHIFT PASS" "$folder/sim.log" && ! grep -q "^SCAN SHIFT FAIL" "$folder/sim.log" || return 1
  (( status == 0 ))
}

failed=()
for level in "${levels[@]}"; do
  echo "=== $level"
  start=$SECONDS
  if check_level "$level"; then
    echo "SCAN SHIFT $level PASS ($((SECONDS - start)) s)"
  else
    echo "SCAN SHIFT $level FAIL ($((SECONDS - start)) s)"
    failed+=("$level")
  fi
done
if (( ${#failed[@]} )); then
  echo "SCAN SHIFT FAIL: ${failed[*]}"
  exit 1
fi
echo "SCAN SHIFT PASS: ${levels[*]}"
