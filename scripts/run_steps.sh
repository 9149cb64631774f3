#!/usr/bin/env bash
# Runs each named make target in turn, keeps its log, and ends with a count.
# Usage: scripts/run_steps.sh LOGDIR TARGET...
set -u
log_dir=$1
shift
mkdir -p "$log_dir"
passed=0
failed=0
failures=()
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures+=("$target")
    verdict=FAIL
  fi
  printf '%-28s %s  %4ds\n' "$target" "$verdict" $(( $(date +%s) - start ))
  if [ "$verdict" = FAIL ]; then
    tail -25 "$log_dir/$target.log" | sed 's/^/    /'
  fi
done
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
