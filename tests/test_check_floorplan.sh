#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

placed=${1:-build/slice/3_place.def}
out=${2:-build/slice/faults}
mkdir -p "$out"
export CHECK_SETTINGS=flow/slice/settings.tcl CHECK_LIMITS=signoff/ack_slice.limits.toml
passed=0
failed=0

run_check() {
  CHECK_DEF=$1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$2" 2>&1
}

if run_check "$placed" "$out/placed.log"; then
  echo "pass: placed slice accepted"
  passed=$((passed + 1))
else
  echo "FAIL: placed slice rejected"
  grep '^FAIL' "$out/placed.log"
  failed=$((failed + 1))
fi

# each faulty copy must fail at the check named beside its fault
while read -r fault check; do
  FAULT=$fault FAULT_DEF=$placed FAULT_OUT=$out/$fault.def \
    openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > "$out/$fault.make.log" 2>&1 \
    || { echo "FAIL: $fault could not be written"; failed=$((failed + 1)); continue; }
  if run_check "$out/$fault.def" "$out/$fault.log"; then
    echo "FAIL: $fault accepted"
    failed=$((failed + 1))
  elif grep -q "^FAIL $check:" "$out/$fault.log"; then
    echo "pass: $fault rejected by $check"
    passed=$((passed + 1))
  else
    echo "FAIL: $fault rejected, but not by $check"
    grep '^FAIL' "$out/$fault.log"
    failed=$((failed + 1))
  fi
done <<'FAULTS'
macro_turned macros
pin_south pins
pin_layer pins
logic_in_halo halos
wide_die outline
short_die outline
chain_broken scan
plain_flop scan
FAULTS

# a spare flop stitched into a chain
if ! FAULT=spare_chained FAULT_DEF=$placed FAULT_OUT=$out/spare_chained.def \
    openroad -no_init -no_splash -exit tests/cases/spare_scan_faults.tcl > "$out/spare_chained.make.log" 2>&1; then
  echo "FAIL: spare_chained could not be written"
  failed=$((failed + 1))
elif run_check "$out/spare_chained.def" "$out/spare_chained.log"; then
  echo "FAIL: spare_chained accepted"
  failed=$((failed + 1))
elif grep -E '^FAIL scan:.*chain [0-9]+ passes spare spare_' "$out/spare_chained.log"; then
  echo "pass: spare_chained rejected by scan"
  passed=$((passed + 1))
else
  echo "FAIL: spare_chained rejected, but not for the spare on the chain"
  grep '^FAIL' "$out/spare_chained.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
