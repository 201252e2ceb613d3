#!/usr/bin/env bash
# ERRATUM OF RELEASE 1.0
# Times the layouts of release 1.0 with each corner's wires and the kit's via resistance, as the flow
# now writes and reads them (commit ef09476), and shows which of 1.0's hand-off views that changes.
#
#   1. Rebuilds release 1.0 from its own commit (layouts, GDS and hand-off views) in build/erratum/src,
#      and fails unless both final DEFs equal those of the release record.
#   2. Writes the partition's timing views again from 1.0's partition database with this commit's view
#      script, one corner a session, as the layout make include does.
#   3. Runs sign-off's timing checks on 1.0's top twice: with the partition views that 1.0 shipped, and with
#      the rewritten ones.
#   4. Builds the hand-off views again on the rewritten partition views, hashes both hand-off sets and
#      times each set alone against the sign-off run of its own partition views.
#   5. Runs this commit's flat-timing check on 1.0's two final DEFs.
#
# Every step must pass or the script exits non-zero; step 4's comparisons print their verdict and the
# script goes on, since the figures are what is asked of it. Usage: [ERRATUM_OUT=FOLDER] tools/erratum.sh [COMMIT]
set -euo pipefail
cd "$(dirname "$0")/.."

release=${1:-f41ac79}
out=${ERRATUM_OUT:-build/erratum}
src=$out/src
threads=4
partition_def_sha=7959ad86d77d5dd8948d02296f8729b78bbf429961470d16f8bc67d8981c0d26
top_def_sha=6a86b278ea49bd476eda8d617472cb256e151a9df0d48dac0ca8dd620b38e3a2
corners="slow typical fast"
note() { echo "== $(date -u +%H:%M:%S) $*"; }

# 1. RELEASE 1.0 FROM ITS COMMIT
rm -rf "$out"
mkdir -p "$src/build"
git archive "$release" | tar -x -C "$src"
note "building $release in $src"
(cd "$src" && make layout gds handoff > "$PWD/../release.log" 2>&1) || { tail -20 "$out/release.log"; exit 1; }
# The manifest names its commit by git; outside a checkout it would read the main repository.
sed -i "1s/.*/commit $release/" "$src/build/handoff/manifest.txt"
echo "$partition_def_sha  $src/build/trf_port/final.def" | sha256sum -c --quiet
echo "$top_def_sha  $src/build/tolosar_trf/final.def" | sha256sum -c --quiet
rm -rf "$out/handoff-1.0" && cp -r "$src/build/handoff" "$out/handoff-1.0"
mkdir -p "$out/views-1.0"
for corner in $corners; do
  cp "$src/build/trf_port/trf_port_$corner.lib" "$out/views-1.0/"
done

# 2. PARTITION VIEWS WITH EACH CORNER'S WIRES
# The view script runs from a folder that holds this commit's flow and 1.0's partition database.
note "partition views"
root=$out/views
rm -rf "$root" && mkdir -p "$root/build/trf_port/logs"
for part in flow tools constraints; do
  ln -s "$PWD/$part" "$root/$part"
done
ln -s "$PWD/$src/build/trf_port/final.odb" "$root/build/trf_port/final.odb"
sed -e '/set_driving_cell/d' constraints/trf_port.sdc > "$root/build/trf_port/views.sdc"
for corner in $corners; do
  (cd "$root" && LEVEL=trf_port CORNER=$corner SDC_FILE=build/trf_port/views.sdc DB_IN=build/trf_port/final.odb \
    PNR_HOOKS=tools/pnr_views.tcl laypnr -threads $threads -exit -log build/trf_port/logs/abstract_$corner.log \
    flow/abstract.tcl > /dev/null 2>&1) || { tail -20 "$root/build/trf_port/logs/abstract_$corner.log"; exit 1; }
done

# 3. SIGN-OFF TIMING OF 1.0'S TOP, WITH EITHER SET OF PARTITION VIEWS
timing="slack,corners,electrical"
note "top timing on 1.0's partition views"
(cd "$src" && signoff run signoff/tolosar_trf.toml --only $timing --out "$PWD/../top-1.0" > "$PWD/../top-1.0.log" 2>&1) \
  || { tail -20 "$out/top-1.0.log"; exit 1; }
for corner in $corners; do
  cp "$root/build/trf_port/trf_port_$corner.lib" "$src/build/trf_port/trf_port_$corner.lib"
done
note "top timing on the rewritten partition views"
(cd "$src" && signoff run signoff/tolosar_trf.toml --only $timing --out "$PWD/../top-corrected" \
  > "$PWD/../top-corrected.log" 2>&1) || { tail -20 "$out/top-corrected.log"; exit 1; }

# 4. HAND-OFF VIEWS ON THE REWRITTEN PARTITION VIEWS
# The views that read the partition's timing views are written again; the others keep their hashes.
note "hand-off on the rewritten partition views"
# The layouts are held as they are: the top's stages would otherwise run again on the new views.
keep=""
for file in build/trf_port/final.odb build/trf_port/final.def build/tolosar_trf/final.odb build/tolosar_trf/final.def; do
  keep="$keep -o $file"
done
(cd "$src" && make $keep handoff > "$PWD/../handoff-corrected.log" 2>&1) || { tail -20 "$out/handoff-corrected.log"; exit 1; }
sed -i "1s/.*/commit $release, partition timing views rewritten/" "$src/build/handoff/manifest.txt"
rm -rf "$out/handoff-corrected" && cp -r "$src/build/handoff" "$out/handoff-corrected"
# Each hand-off set is timed alone against the sign-off run of the partition views that it holds; the
# comparison refuses a report of other views. The error of 1.0's set is the step between the two reports.
for pair in handoff-1.0:top-1.0 handoff-corrected:top-corrected; do
  set=${pair%%:*} report=${pair##*:}
  note "$set against sign-off's $report"
  status=0
  (cd "$src" && python3 flow/handoff_compare.py --handoff "$PWD/../$set" --signoff "$PWD/../$report/report.json" \
    --layout build/tolosar_trf/final.def --timer "sta -no_splash -exit" --threads $threads \
    --out "$PWD/../compare-$set") > "$out/compare-$set.log" 2>&1 || status=$?
  tail -1 "$out/compare-$set.log"
  echo "exit $status" >> "$out/compare-$set.log"
done

# 5. FLAT TIMING OF 1.0'S LAYOUTS WITH THIS COMMIT'S EXTRACTION
note "flat timing"
python3 signoff/checks/run_checks.py --build "$src/build" --only timing --threads $threads --out "$out/flat" \
  --shell "bash tools/run_router_tcl.sh" > "$out/flat.log" 2>&1 || { tail -30 "$out/flat.log"; exit 1; }
note "done"
