#!/usr/bin/env bash
set -u

sby_file=$1
task=$2
work=$3
expect=$4
limit=${FORMAL_TIME_LIMIT:-900}
here=$(dirname "$0")

mkdir -p "$(dirname "$work")"
start=$(date +%s.%N)
if [ -n "$task" ]; then
  timeout "$limit" sby -f -d "$work" "$sby_file" "$task" > "$work.log" 2>&1
else
  timeout "$limit" sby -f -d "$work" "$sby_file" > "$work.log" 2>&1
fi
code=$?
seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
status=$(awk '{ print $1; exit }' "$work/status" 2>/dev/null)
[ $code -eq 124 ] && status=TIMEOUT
status=${status:-ERROR}
name=${task:-$(basename "$sby_file" .sby)}

# a wanted failure must come with its counterexample
trace=$(ls "$work"/engine_0/trace.vcd "$work"/engine_0/trace0.vcd 2>/dev/null | head -n 1)
if [ "$expect" = pass ] && [ "$status" = PASS ]; then
  verdict=pass
elif [ "$expect" = fail ] && [ "$status" = FAIL ] && [ -n "$trace" ]; then
  verdict=pass
else
  verdict=FAIL
fi

printf '%-5s %-26s %-8s expected %-5s %6s s  %s\n' "$verdict" "$name" "$status" "$expect" "$seconds" "$work"
if [ -n "$trace" ] && grep -q 'walker_miter' "$trace"; then
  python3 "$here/walker_trace.py" "$trace" | sed 's/^/      /'
fi
[ "$verdict" = pass ]
