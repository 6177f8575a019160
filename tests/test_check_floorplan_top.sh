#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

placed=${1:-build/top/3_place.def}
slice_lef=${2:-build/slice/ack_slice.lef}
out=${3:-build/top/faults}
settings=flow/top/settings.tcl
bumps=flow/top/bumps.csv
mkdir -p "$out"
export CHECK_SLICE_LEF=$slice_lef CHECK_LIMITS=signoff/ack_engine.limits.toml
passed=0
failed=0

run_check() {
  CHECK_DEF=$1 CHECK_SETTINGS=$2 CHECK_BUMPS=$3 \
    openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl > "$4" 2>&1
}

row() {
  grep -E "^$1 +${2//./\\.}( |$)" "$3"
}

if run_check "$placed" "$settings" "$bumps" "$out/placed.log"; then
  echo "pass: placed top accepted"
  passed=$((passed + 1))
else
  echo "FAIL: placed top rejected"
  grep -A10 '^FAIL' "$out/placed.log" | grep -v '^pass'
  failed=$((failed + 1))
fi

# A faulty copy must fail at the row named beside its fault, and that row
# must pass on the placed top, so that the fault and not the layout decides.
while read -r fault item; do
  rm -f "$out/$fault".{def,csv,tcl}
  FAULT=$fault FAULT_OUT=$out/$fault FAULT_DEF=$placed FAULT_SLICE_LEF=$slice_lef \
    FAULT_SETTINGS=$settings FAULT_BUMPS=$bumps \
    openroad -no_init -no_splash -exit tests/cases/floorplan_top_faults.tcl > "$out/$fault.make.log" 2>&1 \
    || { echo "FAIL: $fault could not be written"; failed=$((failed + 1)); continue; }
  fault_def=$placed fault_settings=$settings fault_bumps=$bumps
  [ -f "$out/$fault.def" ] && fault_def=$out/$fault.def
  [ -f "$out/$fault.tcl" ] && fault_settings=$out/$fault.tcl
  [ -f "$out/$fault.csv" ] && fault_bumps=$out/$fault.csv
  if run_check "$fault_def" "$fault_settings" "$fault_bumps" "$out/$fault.log"; then
    echo "FAIL: $fault accepted"
    failed=$((failed + 1))
  elif ! row pass "$item" "$out/placed.log" > /dev/null; then
    echo "FAIL: $fault undecided, $item does not pass on the placed top"
    failed=$((failed + 1))
  elif row FAIL "$item" "$out/$fault.log" > /dev/null; then
    echo "pass: $fault rejected by $item"
    passed=$((passed + 1))
  else
    echo "FAIL: $fault rejected, but not by $item"
    grep '^FAIL' "$out/$fault.log"
    failed=$((failed + 1))
  fi
done <<'FAULTS'
outline_wide outline
outline_derived outline
macro_overlap macros
map_pins_west map u_qpn_map.u_macro
macro_turned staging u_cqe_stage_lo.u_macro
slice_out_of_row slice u_slice2
slice_mirrored slice u_slice1
channel_west_wide channel west of u_slice0
channel_between_wide channel u_slice2 to u_slice3
rx_pin_north pins west
cqe_pin_north pins east
clock_pin_west pins north
pin_above_m7 routing pins
routing_above_m7 routing settings
bump_wrong_supply bumps over u_slice1
bump_short bumps over u_slice0
bump_switched_elsewhere bumps elsewhere
bump_moved bump pins
FAULTS

# the top's chains cut, and a spare flop stitched into one of them, each
# rejected by its row for the reason named beside it
while read -r fault item reason; do
  if ! FAULT=$fault FAULT_DEF=$placed FAULT_SLICE_LEF=$slice_lef FAULT_OUT=$out/$fault.def \
      openroad -no_init -no_splash -exit tests/cases/spare_scan_faults.tcl > "$out/$fault.make.log" 2>&1; then
    echo "FAIL: $fault could not be written"
    failed=$((failed + 1))
  elif run_check "$out/$fault.def" "$settings" "$bumps" "$out/$fault.log"; then
    echo "FAIL: $fault accepted"
    failed=$((failed + 1))
  elif ! row pass "scan $item" "$out/placed.log" > /dev/null; then
    echo "FAIL: $fault undecided, scan $item does not pass on the placed top"
    failed=$((failed + 1))
  elif row FAIL "scan $item" "$out/$fault.log" > /dev/null && grep -E "^ +$reason" "$out/$fault.log"; then
    echo "pass: $fault rejected by scan $item"
    passed=$((passed + 1))
  else
    echo "FAIL: $fault rejected, but not by scan $item for its reason"
    grep -A10 '^FAIL' "$out/$fault.log"
    failed=$((failed + 1))
  fi
done <<'FAULTS'
chain_cut chains [0-9]+ of [0-9]+ scan flops are on no chain
spare_chained spares chain [0-9]+ passes spare spare_
FAULTS

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
