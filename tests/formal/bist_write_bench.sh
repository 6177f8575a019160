#!/usr/bin/env bash
set -u

binary=$1
logs=$2
period_ns=$3
shift 3

mkdir -p "$logs"
passed=0
failed=0

for run in "$@"; do
  name=$(echo "$run" | cut -d, -f1-2 | sed 's/,mem_fault.*//')
  log=$logs/$(echo "$name" | tr '=,' '__').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2046
  timeout 300 "$binary" $(echo "+$run" | sed 's/,/ +/g') +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
  last=$(grep -v -e '^- ' -e '^bist write rules ' "$log" | tail -n 1)

  # the four slices' counts added up
  counts=$(awk '/^bist write rules / {
                  sub(/^bist write rules [^:]*: /, "")
                  n = split($0, part, ", ")
                  for (i = 1; i <= n; i++) { split(part[i], word, " "); total[i] += word[1] }
                  slices++
                }
                END {
                  printf "%d slices, %d passes, %d with a ring 3 fault, %d failed, %d pass cycles, %d walks after a failure",
                         slices, total[1], total[2], total[3], total[4], total[5]
                }' "$log")

  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q '^bist write rules ' "$log" \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'pass  %-18s %6s s  %s\n' "$name" "$seconds" "$counts"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-18s %6s s  %s\n' "$name" "$seconds" "$log"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' -e 'bist write rule' "$log" | sed 's/^/      /'
  fi
done

echo "bench rules: $passed passed, $failed failed"
[ $failed -eq 0 ]
