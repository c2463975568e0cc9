#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh
# Landing checks, one line per step
# ============================================================================

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, log to build/ci/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# Signoff verdict lines
verdict_ok() {
    local log=$1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

signoff_step() {
    local name=$1
    shift
    step "$name" bash -c "signoff run $* ; rc=\$?; exit \$rc"
}

# ----------------------------------------------------------------------------
# Specification, model and sources
# ----------------------------------------------------------------------------

step model-selftest   make model-test
step rtl-lint         make lint-rtl
signoff_step lock-design-bench-beam "signoff/rim_beam.toml --only lock,design,bench --out build/signoff/ci_beam_function"
signoff_step lock-design-bench-top  "signoff/rim_top.toml --only lock,design,bench --out build/signoff/ci_top_function"

# ----------------------------------------------------------------------------
# Flow through placement, early sign-off, floorplan targets
# ----------------------------------------------------------------------------

step flow-rim_beam    make place-rim_beam
signoff_step early-rim_beam "signoff/rim_beam.toml --early build/rim_beam/place/rim_beam_placed.def --out build/signoff/ci_beam_early"
step floorplan-rim_beam make check-floorplan-rim_beam
step flow-rim_top     make place-rim_top
signoff_step early-rim_top "signoff/rim_top.toml --early build/rim_top/place/rim_top_placed.def --out build/signoff/ci_top_early"
step floorplan-rim_top make check-floorplan-rim_top
step floorplan-selftest make check-floorplan-selftest

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
