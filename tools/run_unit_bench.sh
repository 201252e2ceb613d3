#!/usr/bin/env bash
set -euo pipefail

usage="usage: tools/run_timestamp_unit.sh [--out DIR] [RTL_FILE]"
out=build/timestamp_unit
rtl=rtl/timestamp.sv
seed=${SEED:-1}
limit=${TIMESTAMP_UNIT_TIMEOUT:-120}

while (( $# )); do
  case $1 in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) rtl=$(realpath -m "$1"); shift; (( $# == 0 )) || { echo "$usage" >&2; exit 2; } ;;
  esac
done
cd "$(dirname "$0")/.."

files=(rtl/trf_pkg.sv "$rtl" tb/timestamp_unit_tb.sv)
for name in "${files[@]}"; do
  [[ -f $name ]] || { echo "TIMESTAMP UNIT FAIL: $name is missing"; exit 1; }
done
mkdir -p "$out"
log=$out/sim.log

# RUN
echo "timestamp unit bench on $rtl"
status=0
timeout "$limit" poppy sim "${files[@]}" --top timestamp_unit_tb --seed "$seed" --threads 1 > "$log" 2>&1 || status=$?
grep -m 5 "timestamp mismatch" "$log" || true

# VERDICT
# The simulator exits 1 on $error, 124 is the time-out and 127 a missing simulator.
if (( status == 0 )) && grep -q "^TIMESTAMP UNIT PASS" "$log" && ! grep -q "TIMESTAMP UNIT FAIL\|^ERROR\|^FATAL" "$log"; then
  grep "^TIMESTAMP UNIT PASS" "$log"
  exit 0
fi
grep "^TIMESTAMP UNIT FAIL" "$log" || tail -5 "$log"
echo "TIMESTAMP UNIT FAIL: simulator exit status $status, see $log"
exit 1
