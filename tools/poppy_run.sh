#!/usr/bin/env bash
# usage: poppy_run.sh FOLDER pass|fail TOP ARGUMENTS..
set -uo pipefail

folder=$1
expect=$2
top=$3
shift 3
mkdir -p "$folder"
log=$folder/sim.log

# four states from an unknown start, no timing
poppy sim --threads "${THREADS:-4}" --timescale 1ns/1ps -nospecify --seed 1 --top "$top" "$@" > "$log" 2>&1
status=$?
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
# a planted fault's verdict is indented, so that it is not taken for the closing line of a run
grep -v '^poppy: warning\|: warning: ' "$log" | tail -40 | if [ "$expect" = fail ]; then sed 's/^/  /'; else cat; fi

# A bench on a planted fault must reach its own verdict and fail, so that one
# that does not even build never counts.
if [ "$expect" = fail ]; then
  if [ "$status" -ne 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
    echo "$top: failed on the planted fault, as it must"
    exit 0
  fi
  echo "$top: did not fail on the planted fault (exit $status, '${closing:-no verdict}')"
  exit 1
fi
if [ "$status" -eq 0 ] && [[ $closing =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
  exit 0
fi
echo "$top: failed (exit $status, '${closing:-no verdict}'), log in $log"
exit 1
