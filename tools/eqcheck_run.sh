#!/usr/bin/env bash
set -euo pipefail

: "${EQ_DIR:?}" "${EQ_TOP:?}" "${EQ_NETLIST:?}" "${EQ_HINTS:?}" "${EQ_CLOCKS:?}" "${EQ_SOURCES:?}"
EQ_BOXES=${EQ_BOXES:-}
EQ_INCLUDES=${EQ_INCLUDES:-}
EQ_REMOVED_PORTS=${EQ_REMOVED_PORTS:-scan_out}
EQ_CONSTANTS=${EQ_CONSTANTS:-scan_en: 0}
EQ_FAULT=${EQ_FAULT:-}
EQ_EXPECT=${EQ_EXPECT:-pass}
EQ_BUDGET_S=${EQ_BUDGET_S:-1800}
THREADS=${THREADS:-4}
libraries=(${SYNTH_CELL_LIBS:?} ${SYNTH_MACRO_LIBS:?})

for input in "$EQ_NETLIST" "$EQ_HINTS/hints.lec"; do
  [ -e "$input" ] || { echo "eqcheck: missing input $input"; exit 1; }
done

# eqcheck refuses a path through a symbolic link, such as build, and inputs
# in its working folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$EQ_DIR"
work=$(realpath "$EQ_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"

# reference without the scan outputs
ref_args=(--top "$EQ_TOP" --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for library in "${libraries[@]}"; do
  ref_args+=(--lib "$library")
done
for box in $EQ_BOXES; do
  ref_args+=(--blackbox "$box")
done
for folder in $EQ_INCLUDES; do
  ref_args+=(-I "$folder")
done
for port in $EQ_REMOVED_PORTS; do
  ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" $EQ_SOURCES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
if grep -q '^stop' "$work/in/findings.txt"; then
  grep '^stop' "$work/in/findings.txt"
  exit 1
fi

# netlist copy without them
python3 tests/gate/netlist_edit.py --top "$EQ_TOP" "$EQ_NETLIST" "$work/in/net.v" strip-ports $EQ_REMOVED_PORTS
if [ -n "$EQ_FAULT" ]; then
  python3 tests/gate/netlist_edit.py --top "$EQ_TOP" "$work/in/net.v" "$work/in/faulty.v" $EQ_FAULT
  mv "$work/in/faulty.v" "$work/in/net.v"
fi
cp -r "$EQ_HINTS" "$work/in/hints"

# An x in the reference may take any value only where the findings show one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

quote_list() {
  local joined=""
  for item in "$@"; do
    joined+="${joined:+, }'$item'"
  done
  echo "[$joined]"
}

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: $(quote_list "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote_list $EQ_CLOCKS)"
  if [ "$(wc -w <<< "$EQ_CLOCKS")" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {$EQ_CONSTANTS}"
  # keys that the synthesis hints ask for
  sed -n 's/^# the job needs \([a-z_]*\): \(.*\)$/\1: \2/p' "$EQ_HINTS/hints.lec"
  echo "hints: ['in/hints']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQ_BUDGET_S"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only exit 0 is a proof. Exit 2 (no answer) fails like 1, and a planted
# fault counts as found on exit 1 alone.
set +e
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 | cut -c1-400)
echo "eqcheck $EQ_TOP: exit $status: ${verdict:-no verdict}"

if [ "$EQ_EXPECT" = fail ]; then
  if [ "$status" -eq 1 ]; then
    echo "eqcheck $EQ_TOP: the planted fault was found"
    exit 0
  fi
  echo "eqcheck $EQ_TOP: the planted fault was not found"
  exit 1
fi
case $status in
  0) exit 0 ;;
  2) echo "eqcheck $EQ_TOP: undecided, which counts as a failure" ;;
  *) tail -20 "$work/eqcheck.out" ;;
esac
exit 1
