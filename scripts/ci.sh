#!/usr/bin/env bash
# Every step runs, and the run fails when any step fails.
set -uo pipefail
build=${BUILD_DIR:-build/rpn_head}
threads=${THREADS:-12}
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

expect_failure() {
    ! "$@" > /dev/null 2>&1
}

# MODEL
step model python3 model/check_model.py
step model-bad-input expect_failure python3 model/check_model.py --perturb L:8

# FUNCTION
step signoff-function signoff run signoff/rpn_head.toml --only lock,design,bench --out build/ci/function

# FUNCTION OF THE HAND-OFFS
# Coverage and mutants run on the copy with the ECO 1 and ECO 2 patches,
# since rtl/ and tb/ are locked.
step eco-sources make eco2-src
step signoff-eco-function signoff run signoff/rpn_head_eco2.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/eco_function

# FLOW THROUGH PLACEMENT
step flow make place BUILD_DIR="$build" THREADS="$threads"
step floorplan-check make check-floorplan BUILD_DIR="$build"
step floorplan-check-bad-input make check-floorplan-selftest BUILD_DIR="$build"
step floorplan-check-wrong-utilization make check-floorplan-utilization-fail BUILD_DIR="$build" THREADS="$threads"
step signoff-early signoff run signoff/rpn_head.toml --early "$build/7_place.odb" --out build/ci/early
step power-sources make check-bump-sources BUILD_DIR="$build" THREADS="$threads"
step power-sources-bad-input make check-bump-sources-fail BUILD_DIR="$build" THREADS="$threads"

# COMPACT OUTLINE THROUGH THE GRID
compact_build=${COMPACT_BUILD_DIR:-build/rpn_head_compact}
compact() {
    make "$@" COMPACT_BUILD_DIR="$compact_build" THREADS="$threads"
}
step compact-flow compact compact-pdn
step compact-floorplan-check compact compact-check-floorplan
step compact-floorplan-check-bad-input compact compact-check-floorplan-selftest
step compact-floorplan-check-band-input compact check-floorplan-band-fail
step compact-signoff-early signoff run signoff/rpn_head_compact.toml -D compact="$compact_build" \
    --early "$compact_build/3_pdn.odb" --out build/ci/compact_early
step compact-power-sources compact compact-check-bump-sources
step compact-power-sources-bad-input compact compact-check-bump-sources-fail
step compact-power-sources-other-outline expect_failure \
    python3 scripts/power_sources.py check signoff/rpn_head_power.toml "$compact_build/bump_sources.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
