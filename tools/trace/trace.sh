#!/usr/bin/env bash
set -euo pipefail
(( $# == 2 || $# == 3 )) || { echo "usage: trace.sh BUILD CHECKOUT [OUT]" >&2; exit 2; }

build=$(realpath "$1")
checkout=$(realpath "$2")
here=$(dirname "$(realpath "$0")")
out=$(realpath -m "${3:-$here/out}")
scripts=$here/scripts
threads=2
export TRACE_BUILD=$build TRACE_CHECKOUT=$checkout

signoff_run() {
  local tag=$1 sta=$2
  shift 2
  env TRACE_TAG="$tag" TRACE_STA="$sta" "$@" \
    openroad -no_splash -no_init -threads $threads -exit "$scripts/signoff_session.tcl" > "$tag.log" 2>&1
}

flat_run() {
  local tag=$1 tool=$2 views=$3
  shift 3
  local command=(laypnr -threads $threads -exit -log "$tag.log" "$scripts/flat_session.tcl")
  if [[ $tool == sta ]]; then
    command=(sta -no_splash -threads $threads -exit "$scripts/flat_session.tcl")
  fi
  env TRACE_TAG="$tag" CHECK_VIEWS="$views" CHECK_REPORT="$PWD/$tag.txt" CHECK_PATHS="$PWD/$tag.paths" "$@" \
    "${command[@]}" > "$tag.out" 2>&1
}

handoff_run() {
  local tag=$1 mode=$2 corner=$3
  shift 3
  env TRACE_TAG="$tag" HANDOFF="$build/handoff" MODE=$mode CORNER=$corner RESULT="$PWD/$tag.result" "$@" \
    sta -no_splash -threads $threads -exit "$scripts/handoff_session.tcl" > "$tag.log" 2>&1
}

summarize() {
  for file in *.summary; do
    echo "$(basename "$file" .summary): $(tr '\n' ' ' < "$file")"
  done > summary.txt
  grep -H "slack (" *.rpt | sed "s/  */ /g" >> summary.txt
}

# FLAT CHECK AGAINST SIGN-OFF
# The same environment as the project's check driver gives flat_timing.tcl, in the func mode.
mkdir -p "$out/flat"
cd "$out/flat"
export TRACE_OUT=$PWD
export CHECK_TOP=tolosar_trf CHECK_PARTITION=trf_port CHECK_CLOCKS=0
export CHECK_RELATED="clk_src clk_div2 clk_div4"
export CHECK_MACROS="RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
export CHECK_SDC="constraints/func_mode.sdc constraints/tolosar_trf.sdc"

for corner in slow fast; do
  export CHECK_CORNER=$corner
  top_sta=$(ls "$build"/signoff/tolosar_trf/timing/func/${corner}_*/sta.tcl)
  port_sta=$(ls "$build"/signoff/trf_port/timing/func/${corner}_*/sta.tcl 2> /dev/null || true)
  full=$(basename "$(dirname "$top_sta")")

  # WORST PATHS OF EACH READING
  signoff_run signoff.$corner "$top_sta"
  flat_run flat.$corner laypnr "$build/checks/views" \
    TRACE_FOLLOW="$PWD/signoff.$corner.setup.pins $PWD/signoff.$corner.hold.pins"
  signoff_run signoff.$corner "$top_sta" \
    TRACE_FOLLOW="$PWD/flat.$corner.setup.pins $PWD/flat.$corner.hold.pins"
  both="$PWD/signoff.$corner.setup.pins $PWD/signoff.$corner.hold.pins $PWD/flat.$corner.setup.pins $PWD/flat.$corner.hold.pins"

  # EXTRACTIONS OF BOTH READINGS
  for level in tolosar_trf trf_port; do
    if [[ -f $build/signoff/$level/parasitics/$full.spef ]]; then
      python3 "$scripts/spef_nets.py" "$build/signoff/$level/parasitics/$full.spef" \
        "$build/checks/views/${level}_$corner.spef" > spef.$level.$corner.txt
      python3 "$scripts/spef_ratio.py" "$build/signoff/$level/parasitics/$full.spef" \
        "$build/checks/views/${level}_$corner.spef" "$build/$level/final.def" >> spef.$level.$corner.txt
    fi
  done

  # ONE INPUT SWAPPED AT A TIME
  # Sign-off's session with the top's wires as the flat check extracted them.
  signoff_run signoff_checkwires.$corner "$top_sta" TRACE_SPEF="$build/checks/views/tolosar_trf_$corner.spef" \
    TRACE_FOLLOW="$both"

  # The flat check with sign-off's own extraction of both levels.
  if [[ -f $build/signoff/trf_port/parasitics/$full.spef ]]; then
    views=$PWD/views_signoff.$corner
    mkdir -p "$views"
    ln -sf "$build/checks/views/tolosar_trf.v" "$build/checks/views/trf_port.v" "$views/"
    ln -sf "$build/signoff/tolosar_trf/parasitics/$full.spef" "$views/tolosar_trf_$corner.spef"
    ln -sf "$build/signoff/trf_port/parasitics/$full.spef" "$views/trf_port_$corner.spef"
    flat_run flat_signoffwires.$corner laypnr "$views" TRACE_FOLLOW="$both"
  fi

  # The flat check in OpenSTA rather than in the router's timer, which takes about four minutes.
  if [[ ${TRACE_FLAT_STA:-1} == 1 ]]; then
    flat_run flat_sta.$corner sta "$build/checks/views" TRACE_FOLLOW="$both"
  fi

  # The partition's own sign-off, on the flat hold path inside a partition copy.
  [[ -n $port_sta ]] || continue
  scope=$(sed -n '1s|^\(u_port[0-9]*\)/.*|\1|p' "flat.$corner.hold.pins")
  signoff_run partition.$corner "$port_sta" TRACE_SCOPE="$scope" TRACE_FOLLOW="$PWD/flat.$corner.hold.pins"
  signoff_run partition_checkwires.$corner "$port_sta" TRACE_SPEF="$build/checks/views/trf_port_$corner.spef" \
    TRACE_SCOPE="$scope" TRACE_FOLLOW="$PWD/flat.$corner.hold.pins"
done
summarize

# HAND-OFF AGAINST SIGN-OFF
if [[ ! -f $build/handoff/manifest.txt ]]; then
  "$here/compare.sh" "$out"
  grep -v "\.rpt:" "$out/flat/summary.txt"
  exit 0
fi
mkdir -p "$out/handoff"
cd "$out/handoff"
export TRACE_OUT=$PWD
declare -A prefix=([slow]=slow_ [typical]=typ_ [fast]=fast_)
for mode in func shift; do
  for corner in slow typical fast; do
    name=$mode.$corner
    top_sta=$(ls "$build"/signoff/tolosar_trf/timing/$mode/${prefix[$corner]}*/sta.tcl)

    # WORST PATHS OF EACH READING
    signoff_run signoff.$name "$top_sta"
    handoff_run handoff.$name $mode $corner TRACE_FOLLOW="$PWD/signoff.$name.setup.pins $PWD/signoff.$name.hold.pins"
    signoff_run signoff.$name "$top_sta" TRACE_FOLLOW="$PWD/handoff.$name.setup.pins $PWD/handoff.$name.hold.pins"
    both="$PWD/signoff.$name.setup.pins $PWD/signoff.$name.hold.pins $PWD/handoff.$name.setup.pins $PWD/handoff.$name.hold.pins"

    # CONSTRAINTS SWAPPED
    # Sign-off wrote its resolved constraints in fF, and a plain session would read those loads as pF.
    {
      echo "set_cmd_units -capacitance fF"
      cat "$(dirname "$top_sta")/effective.sdc"
      echo "set_cmd_units -capacitance pF"
    } > signoff_effective.$name.sdc
    handoff_run handoff_signoffsdc.$name $mode $corner SDC="$PWD/signoff_effective.$name.sdc" TRACE_FOLLOW="$both"
    signoff_run signoff_handoffsdc.$name "$top_sta" TRACE_SDC="$build/handoff/tolosar_trf.$mode.sdc" TRACE_FOLLOW="$both"

    # Reference registers of the port budgets
    {
      sed 's/^/signoff /' signoff.$name.references
      grep -o -- '-clock \[get_clocks {[^}]*}\].*-reference_pin \[get_pins {[^}]*}\]' "$build/handoff/tolosar_trf.$mode.sdc" \
        | sed -E 's/.*get_clocks \{([^}]*)\}.*get_pins \{([^}]*)\}.*/handoff \1 \2/' | sort -u
    } > references.$name.txt
  done
done
summarize

# STAGE BY STAGE
"$here/compare.sh" "$out"
cat "$out/flat/summary.txt" "$out/handoff/summary.txt" | grep -v "\.rpt:"
