#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: tools/run_router_tcl.sh THREADS LOG SCRIPT"
(( $# == 3 )) || { echo "$usage" >&2; exit 2; }
threads=$1 log=$2 script=$3

# The script reads its inputs from the environment.
laypnr -threads "$threads" -exit -log "$log" "$script" > /dev/null 2>&1 || { tail -20 "$log"; exit 1; }
