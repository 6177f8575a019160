#!/usr/bin/env bash
set -u

original=$1
mutant=$2
logs=$3
period_ns=$4
run=$5

mkdir -p "$logs"

# the first verdict line of one design's run
first_verdict() {
  # shellcheck disable=SC2046
  timeout 300 "$1" $(echo "+$run" | sed 's/,/ +/g') +period_ns="$period_ns" > "$2" 2>&1
  grep -m 1 -e 'BENCH FAIL' -e 'BENCH PASS' "$2"
}

original_first=$(first_verdict "$original" "$logs/original.log")
mutant_first=$(first_verdict "$mutant" "$logs/mutant.log")
printf '      original  %s\n' "${original_first:-no verdict}"
printf '      mutant    %s\n' "${mutant_first:-no verdict}"

# the mutant's slice BIST fails the pass that the original's passes
if echo "$mutant_first" | grep -q 'slice BIST failed' && [ -n "$original_first" ] \
   && ! echo "$original_first" | grep -q 'slice BIST failed'; then
  echo "pass  fault in a pass: the slice BIST verdicts differ at full size"
else
  echo "FAIL  fault in a pass: no difference in the slice BIST verdicts, $logs"
  exit 1
fi
