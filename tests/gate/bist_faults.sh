#!/usr/bin/env bash
# usage: bist_faults.sh BENCH FOLDER pass|fail CASE..
# A case is NAME/UNITS/FAULT: the fault given as +mem_fault0 ("none" gives none)
# and the failed units that BIST_STATUS must show, slice 3 down to the top.
# RUN_ARGS adds plusargs to every run.
set -uo pipefail

bench=$1
folder=$2
expect=$3
shift 3
mkdir -p "$folder"
passed=0
failed=0

for case in "$@"; do
  IFS=/ read -r name units fault <<< "$case"
  log=$folder/$name.log
  plusargs=(+test=bist)
  if [ "$fault" != none ]; then
    plusargs+=("+mem_fault0=$fault")
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$bench" "${plusargs[@]}" ${RUN_ARGS:-} > "$log" 2>&1
  status=$?
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")

  # the bench's own verdict, the macro that took the fault, and the units that failed
  problems=()
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    problems+=("bench failed: $(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo "exit $status")")
  fi
  if [ "$fault" != none ]; then
    taken=$(grep -c -F -x -e "memory fault in ack_engine_tb.dut.${fault%%:*} from 0 ns: $fault" "$log")
    if [ "$taken" -ne 1 ]; then
      problems+=("$taken macros took the fault")
    fi
  fi
  shown=$(sed -n 's/.*planted faults: BIST_STATUS .*, failed units \([01]\{5\}\) .*/\1/p' "$log")
  if [ "$shown" != "$units" ]; then
    problems+=("failed units ${shown:-not shown}, expected $units")
  fi

  if [ ${#problems[@]} -eq 0 ]; then
    verdict=pass
  else
    verdict=FAIL
  fi
  if [ "$expect" = fail ]; then
    # a bad case must be refused; its report is indented so that it is not read as a result
    if [ $verdict = FAIL ]; then
      passed=$((passed + 1))
      printf '  refused  %-16s %6.2f s  %s\n' "$name" "$seconds" "${problems[*]}"
    else
      failed=$((failed + 1))
      printf 'FAIL  %-16s %6.2f s  accepted a bad case, log in %s\n' "$name" "$seconds" "$log"
    fi
    continue
  fi
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
    printf 'pass  %-16s %6.2f s  failed units %s\n' "$name" "$seconds" "$shown"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-16s %6.2f s  %s, log in %s\n' "$name" "$seconds" "$(IFS=';'; echo "${problems[*]}")" "$log"
  fi
done

echo "$passed passed, $failed failed"
test $failed -eq 0
