#!/usr/bin/env bash
# Worst endpoints of one routed top on the router's extraction and on sign-off's
# parasitics, two sessions at once (record router-parasitics-1).
# Usage: PNR=<the router's shell, tools/README.rst> run.sh RESULTS VIEWS SIGNOFF_SPEF OUT TOP [DB]
set -euo pipefail
: "${PNR:?PNR names the router shell}"
results=$(realpath "$1"); views=$(realpath "$2"); signoff_spef=$(realpath "$3"); out=$(realpath -m "$4"); top=$5
db=${6:-10_fill}
here=$(dirname "$(realpath "$0")")
mkdir -p "$out"
session() { # name spef
  RP_TOP=$top RP_RESULTS=$results RP_DB=$db RP_VIEWS=$views RP_SPEF=$2 RP_COUNT=3000 RP_OUT=$out/$1.txt \
    timeout 2400 "$PNR" -no_splash -threads 4 -exit "$here/endpoints.tcl" > "$out/$1.log" 2>&1 \
    || { echo "session $1 failed: $out/$1.log"; tail -n 5 "$out/$1.log"; return 1; }
  grep "^endpoints:" "$out/$1.log" | sed "s/^/$1: /"
}
session router router & first=$!
session signoff "$signoff_spef" & second=$!
wait $first && wait $second
python3 "$here/compare.py" "$out/router.txt" "$out/signoff.txt" > "$out/compare.txt"
cat "$out/compare.txt"
