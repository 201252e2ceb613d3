#!/usr/bin/env bash
set -uo pipefail
(( $# == 1 )) || { echo "usage: compare.sh OUT" >&2; exit 2; }

out=$(realpath "$1")
lineup="python3 $(dirname "$(realpath "$0")")/scripts/compare_paths.py"

# FLAT CHECK AGAINST SIGN-OFF
cd "$out/flat"
for corner in slow fast; do
  $lineup signoff.$corner.setup.rpt flat.$corner.signoff.$corner.setup.rpt --names signoff flat \
    > compare.setup.signoff_path.$corner.txt 2>&1
  $lineup signoff.$corner.flat.$corner.setup.rpt flat.$corner.setup.rpt --names signoff flat \
    > compare.setup.flat_path.$corner.txt 2>&1
  $lineup signoff_checkwires.$corner.signoff.$corner.setup.rpt flat.$corner.signoff.$corner.setup.rpt \
    --names signoff_checkwires flat > compare.setup.checkwires.$corner.txt 2>&1
  $lineup signoff.$corner.hold.rpt flat.$corner.signoff.$corner.hold.rpt --names signoff flat \
    > compare.hold.signoff_path.$corner.txt 2>&1
  scope=$(sed -n '1s|^\(u_port[0-9]*\)/.*|\1|p' flat.$corner.hold.pins)
  if [[ -n $scope && -f partition.$corner.flat.$corner.hold.rpt ]]; then
    $lineup partition.$corner.flat.$corner.hold.rpt flat.$corner.hold.rpt --names partition flat --scope "$scope" \
      > compare.hold.partition.$corner.txt 2>&1
  fi
done

# HAND-OFF AGAINST SIGN-OFF
[[ -d $out/handoff ]] || exit 0
cd "$out/handoff"
for mode in func shift; do
  for corner in slow typical fast; do
    name=$mode.$corner
    for check in setup hold; do
      $lineup signoff.$name.$check.rpt handoff.$name.signoff.$name.$check.rpt --names signoff handoff \
        > compare.$check.$name.txt 2>&1
      $lineup signoff.$name.$check.rpt handoff_signoffsdc.$name.signoff.$name.$check.rpt \
        --names signoff handoff_signoffsdc > compare.$check.samesdc.$name.txt 2>&1
    done
  done
done
