#!/usr/bin/env bash
# every step runs even after a failure; the summary line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED"
    fi
}

verdict() {
    # sign-off's own verdict line decides; OPEN and PARTIAL exit 0
    signoff run "$@"
}

THREADS=${THREADS:-4}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
CHECKS=${CHECKS:-lock,design,bench,coverage,mutants}
export BUILD=${BUILD:-build}
ci=$BUILD/ci
mkdir -p "$ci"

step lock signoff lock
step sources make sources
step cases_on_release_1_3 make sim-cases-base
step bench_top verdict signoff/ack_engine.toml --only "$CHECKS" -j "$SIGNOFF_JOBS" --out "$ci/ack_engine"
step bench_slice verdict signoff/ack_slice.toml --only "$CHECKS" -j "$SIGNOFF_JOBS" --out "$ci/ack_slice"

step slice_global_place make THREADS="$THREADS" slice-gpl
step slice_floorplan_check make check-floorplan-slice
step slice_equivalence make THREADS="$THREADS" equivalence-slice
step slice_early verdict signoff/ack_slice.toml --early "$BUILD/slice/3_1_global.def" --out "$ci/ack_slice.early"
step top_synthesis make THREADS="$THREADS" synth-top
step top_early verdict signoff/ack_engine.toml --early "$BUILD/ack_engine/synth/synth.v" --out "$ci/ack_engine.early"

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
