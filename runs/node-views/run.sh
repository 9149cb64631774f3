#!/usr/bin/env bash
# Runs the sessions of record node-views-1 on one released build and compares them.
# Usage: PNR=<the router's shell, tools/README.rst> run.sh BUILD SOURCE OUT TOP
# BUILD is the release's build folder, SOURCE its checkout and TOP mrn_node or
# mrn_node_revb. Three sessions run at once, four threads each.
set -euo pipefail
: "${PNR:?PNR names the router shell}" "${FLOW_HOME:?}"
build=$(realpath "$1"); source_dir=$(realpath "$2"); out=$(realpath -m "$3"); top=$4
here=$(dirname "$(realpath "$0")")
mkdir -p "$out"
signoff_spef() { echo "$build/signoff/$top/parasitics/$1.spef"; }
flow_spef=$build/flow/$top/10_fill.spef
session() { # name kind check corner spef
  PIN_TOP=$top PIN_KIND=$2 PIN_CHECK=$3 PIN_CORNER=$4 PIN_SPEF=$5 PIN_OUT=$out/$1.txt PIN_BUILD=$build \
    PIN_SOURCE=$source_dir timeout 2400 "$PNR" -no_splash -threads 4 -exit "$here/pin_slacks.tcl" \
    > "$out/$1.log" 2>&1 || { echo "session $1 failed: $out/$1.log"; tail -n 5 "$out/$1.log"; return 1; }
  grep "^pin slacks:" "$out/$1.log" | sed "s/^/$1: /"
}
cd "$source_dir"
# Each batch waits for all of its sessions and stops the run if any failed
batch() {
  local pids=() failed=0
  while [ $# -gt 0 ]; do session $1 $2 $3 $4 "$5" & pids+=($!); shift 5; done
  for pid in "${pids[@]}"; do wait "$pid" || failed=1; done
  [ $failed -eq 0 ] || { echo "run.sh: a session failed"; exit 1; }
}
batch views_setup_SS views max SS "$(signoff_spef SS)" flat_setup_SS flat max SS "$(signoff_spef SS)" \
      flow_setup_SS flow max SS "$flow_spef"
batch flow_signoff_setup_SS flow max SS "$(signoff_spef SS)" views_hold_FF views min FF "$(signoff_spef FF)" \
      flat_hold_FF flat min FF "$(signoff_spef FF)"
batch flow_hold_FF flow min FF "$flow_spef"
for pair in "views_setup_SS flat_setup_SS" "flow_setup_SS flat_setup_SS" "flow_signoff_setup_SS views_setup_SS" \
            "views_hold_FF flat_hold_FF" "flow_hold_FF flat_hold_FF"; do
  set -- $pair
  echo "== $1 against $2"
  python3 "$here/compare.py" "$out/$1.txt" "$out/$2.txt"
done
