#!/usr/bin/env bash
set -u

sby_file=$1
work=$2
jobs=$3
shift 3
here=$(dirname "$0")

mkdir -p "$work"

# one task:expected entry, its verdict line and the summary of its trace
run_task() {
  local task=${1%%:*}
  local expect=${1##*:}
  local trace=$work/$task/engine_0/trace.vcd
  local short=
  "$here/sby_task.sh" "$sby_file" "$task" "$work/$task" "$expect" > "$work/$task.out" 2>&1
  case $task in reach_*) short=--short ;; esac
  if [ -f "$trace" ]; then
    python3 "$here/bist_write_trace.py" $short "$trace" 2>&1 | sed 's/^/      /' >> "$work/$task.out"
  fi
}

for entry in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_task "$entry" &
done
wait

passed=0
failed=0
for entry in "$@"; do
  task=${entry%%:*}
  cat "$work/$task.out"
  if head -n 1 "$work/$task.out" | grep -q '^pass '; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "bist write equivalence: $passed passed, $failed failed"
[ $failed -eq 0 ]
