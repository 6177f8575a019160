#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=$1
out=$2
: "${SPARE_DEF:?}" "${SPARE_LEDGER:?}" "${SPARE_PLAN:?}" "${SPARE_LEFS:?}"
mkdir -p "$out"
passed=0
failed=0

run_check() {
  local ledger=${ledger:-$SPARE_LEDGER}
  if [ "$level" = fit ]; then
    python3 scripts/spares/fit.py --def "$1" --lef $SPARE_LEFS --ledger "$ledger" \
      --contents flow/common/spares.tsv --map "${3:-$SPARE_FIT_MAP}" --liberty $SPARE_LIBERTY > "$2" 2>&1
  else
    python3 scripts/spares/check.py --def "$1" --lef $SPARE_LEFS --ledger "$ledger" \
      --contents flow/common/spares.tsv --plan "$SPARE_PLAN" --settings "$SPARE_SETTINGS" \
      --halo-setting "$SPARE_HALO" > "$2" 2>&1
  fi
}

# The check must fail on the copy, on the line that the pattern names, and
# that line must name the cell or pin that the copy changed, if given.
expect_failure() {
  local fault=$1 pattern=$2 layout=$3 map=${4:-} named=${5:-}
  if run_check "$layout" "$out/$fault.log" $map; then
    echo "FAIL: $fault accepted"
    failed=$((failed + 1))
  elif grep -E "$pattern" "$out/$fault.log" | grep -F -- "$named" > "$out/$fault.match"; then
    cut -c1-300 "$out/$fault.match"
    echo "pass: $fault rejected"
    passed=$((passed + 1))
  else
    echo "FAIL: $fault rejected, but not on the line expected"
    grep '^FAIL' "$out/$fault.log" | cut -c1-300
    failed=$((failed + 1))
  fi
}

make_fault() {
  python3 tests/cases/spare_faults.py "$1" --def "$SPARE_DEF" --lef $SPARE_LEFS --plan "$SPARE_PLAN" \
    --out "$out/$1.def" > "$out/$1.make.log" 2>&1 && cat "$out/$1.make.log"
}

if run_check "$SPARE_DEF" "$out/final.log"; then
  echo "pass: final $level layout accepted"
  passed=$((passed + 1))
else
  echo "FAIL: final $level layout rejected"
  grep '^FAIL' "$out/final.log" | cut -c1-300
  failed=$((failed + 1))
fi

if [ "$level" = fit ]; then
  cases="post_starved"
else
  cases="group_removed input_moved clock_gated output_used spare_scanned cluster_in_halo cell_moved"
fi
for fault in $cases; do
  if ! make_fault "$fault"; then
    echo "FAIL: $fault could not be written"
    cat "$out/$fault.make.log"
    failed=$((failed + 1))
    continue
  fi
  case $fault in
    group_removed) pattern='^FAIL whole: spare_g[0-9]+ is missing' ;;
    input_moved) pattern='^FAIL tied: spare_g[0-9]+_nand2[0-9]+/A is on .*, not a tie of spare_g[0-9]+' ;;
    clock_gated) pattern='^FAIL tied: .*spare_g[0-9]+_sdff[0-9]+/CLK is gated by ' ;;
    output_used) pattern='^FAIL open: spare_g[0-9]+_inv[0-9]+/Y drives ' ;;
    spare_scanned) pattern='^FAIL unchained: spare_g[0-9]+_sdff[0-9]+/SI is on scan net ' ;;
    cluster_in_halo) pattern='^FAIL clusters: spare_c[0-9]+_[a-z0-9]+ reaches [0-9.]+ um into the halo of ' ;;
    cell_moved) pattern='^FAIL reach: [0-9]+ of [0-9]+ logic cells out of reach; ' ;;
    post_starved) pattern='^FAIL fit: no assignment fits' ;;
  esac
  named=
  [ "$level" = fit ] || named=$(head -1 "$out/$fault.make.log" | cut -d' ' -f1)
  expect_failure "$fault" "$pattern" "$out/$fault.def" "" "$named"
done

# The whole, tie and open rules accept the layout with a spare input moved
# once the ledger marks that spare used by a change.
if [ "$level" != fit ] && [ -f "$out/input_moved.def" ]; then
  used=$(head -1 "$out/input_moved.make.log" | cut -d/ -f1)
  awk -v name="$used" -F '\t' 'BEGIN { OFS = "\t" } $2 == name { $7 = "used"; $8 = "test_change" } { print }' \
    "$SPARE_LEDGER" > "$out/used_ledger.tsv"
  ledger=$out/used_ledger.tsv run_check "$out/input_moved.def" "$out/used_spare.log"
  if grep -q -E '^spares of .*, 1 used by a change' "$out/used_spare.log" \
      && [ "$(grep -c -E '^PASS (whole|tied|open):' "$out/used_spare.log")" = 3 ]; then
    grep -E '^PASS (whole|tied|open)' "$out/used_spare.log" | cut -c1-300
    echo "pass: used_spare, the whole, tied and open rules accept it with $used used"
    passed=$((passed + 1))
  else
    echo "FAIL: used_spare rejected by the whole, tied or open rule"
    grep -E '^FAIL|^spares of' "$out/used_spare.log" | cut -c1-300
    failed=$((failed + 1))
  fi
fi

# a map whose way for AND2 gives a NAND
if [ "$level" = fit ]; then
  sed '0,/^way\tand2\t.*/s//way\tand2\tY = nand2(A, B)/' "$SPARE_FIT_MAP" > "$out/map_wrong.tsv"
  expect_failure map_wrong '^FAIL map: .*differs from AND2x2_ASAP7_75t_R Y' "$SPARE_DEF" "$out/map_wrong.tsv"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
