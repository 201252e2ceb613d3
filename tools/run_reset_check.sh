#!/usr/bin/env bash
# Four-state reset check of the top in the simulator (poppy), with the kit's SRAM models.
set -euo pipefail
cd "$(dirname "$0")/.."

# The RTL and bench of a patched copy may be given as ROOT, a folder with rtl/ and tb/.
root=${1:-.}
out=${2:-build/reset_check}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

{
  echo "+define+FUNCTIONAL"
  echo "$root/rtl/trf_pkg.sv"
  ls "$root"/rtl/*.sv | grep -v trf_pkg.sv
  echo "$root/tb/models/sg13g2_slgcp_1.v"
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$macro.v"
  done
  echo "$root/tb/reset_check_tb.sv"
} > "$out/files.f"

poppy sim -f "$out/files.f" --top reset_check_tb --seed 1 > "$out/sim.log" 2>&1 || true
tail -3 "$out/sim.log"
grep -q "^RESET CHECK PASS" "$out/sim.log"
