#!/bin/bash
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD_DIR:-$model_dir/../../build/murphi}
threads=2
time_limit=300

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur not found on PATH (apt package rumur)"
  exit 1
fi
mkdir -p "$work_dir"
rumur --version

# check NAME SOURCE EXPECT
# Generates and builds the verifier, runs it under the time limit and
# compares the outcome with EXPECT (pass, or error for a seeded fault).
check() {
  local name=$1 source=$2 expect=$3
  local log=$work_dir/$name.log
  local start status=0 outcome

  if ! rumur --threads $threads --deadlock-detection stuttering --output "$work_dir/$name.c" "$source" \
     || ! cc -O2 -mcx16 -pthread -o "$work_dir/$name" "$work_dir/$name.c"; then
    echo "FAIL $name: verifier not built"
    return 1
  fi
  start=$(date +%s)
  timeout $time_limit "$work_dir/$name" > "$log" 2>&1 || status=$?

  if [ $status -eq 124 ]; then
    outcome=timeout
  elif [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    outcome=pass
  elif [ $status -ne 0 ] && grep -q "error(s) found" "$log"; then
    outcome=error
  else
    outcome="crash (exit $status)"
  fi
  printf '%-28s %-8s %s, %s s wall\n' "$name" "$outcome" \
    "$(grep -h 'states,' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')" "$(( $(date +%s) - start ))"
  if [ "$outcome" != "$expect" ]; then
    echo "FAIL $name: expected $expect, see $log"
    grep -m1 -A2 "error trace for" "$log" || true
    return 1
  fi
}

# seeded faults
# Each copy breaks one rule, and its run must report an error, so a verifier
# that cannot find errors does not pass silently.
sed 's/  return count\[tile\] = 0 & !RowsPending(tile);/  return count[tile] = 0;/' \
  "$model_dir/tile_protocol.m" > "$work_dir/fault_late_write.m"
sed 's/      & HISTORY_DEPTH - opCount - (dispValid ? 1 : 0) >= 2;/      \& HISTORY_DEPTH - opCount >= 2;/' \
  "$model_dir/tile_pipeline.m" > "$work_dir/fault_dispatch_ready.m"
if cmp -s "$work_dir/fault_late_write.m" "$model_dir/tile_protocol.m" \
   || cmp -s "$work_dir/fault_dispatch_ready.m" "$model_dir/tile_pipeline.m"; then
  echo "FAIL a seeded fault no longer matches its model"
  exit 1
fi

failed=0
check tile_protocol "$model_dir/tile_protocol.m" pass || failed=1
check tile_pipeline "$model_dir/tile_pipeline.m" pass || failed=1
check fault_late_write "$work_dir/fault_late_write.m" error || failed=1
check fault_dispatch_ready "$work_dir/fault_dispatch_ready.m" error || failed=1

if [ $failed -ne 0 ]; then
  echo "MODEL CHECK FAILED"
  exit 1
fi
echo "MODEL CHECK PASSED"
