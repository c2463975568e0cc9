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

# ----------------------------------------------------------------------------
# Specification, model, RTL and benches
# ----------------------------------------------------------------------------

step model-selftest            make model-test
step rtl-lint                  make lint-rtl
step kept-macros               make check-kept-macros
step reset-sim                 make reset-sim
step function-rim_beam         signoff run signoff/rim_beam.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_rim_beam_function
step function-rim_top          signoff run signoff/rim_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_rim_top_function

# ----------------------------------------------------------------------------
# Partition through placement, early sign-off, floorplan and slack
# ----------------------------------------------------------------------------

results() {
    echo "build/flow/$1/orfs/results/ihp-sg13g2/$1/base"
}

step flow-rim_beam             make place-rim_beam
step early-rim_beam            signoff run signoff/rim_beam.toml --early "$(results rim_beam)/3_place.def" --out build/signoff/ci_rim_beam_early
step floorplan-rim_beam        make check-floorplan-rim_beam
step slack-rim_beam            make place-gate-rim_beam

# ----------------------------------------------------------------------------
# Clock tree, routing and final layout of the partition, then the top
# ----------------------------------------------------------------------------

final() {
    echo "build/backend/$1/orfs/results/ihp-sg13g2/$1/base"
}

step route-rim_beam            make final-rim_beam views-rim_beam-routed
step routed-rim_beam           python3 scripts/check_routed.py --level rim_beam --figures build/backend/rim_beam/figures_final.json --drc "$(final rim_beam | sed 's|results|reports|')/5_2_eco_drc.rpt"
step layout-rim_beam           signoff run signoff/rim_beam.toml --only placement,macros,grid,routing -j 8 --out build/signoff/ci_rim_beam_layout

# The top's early check reads the partition's routed LEF, so the top
# follows the partition's routing and views
step flow-rim_top              make place-rim_top timing-rim_top
step early-rim_top             signoff run signoff/rim_top.toml --early "$(results rim_top)/3_place.def" --out build/signoff/ci_rim_top_early
step floorplan-rim_top         make check-top-floorplan-rim_top
step tm2-rim_top               make check-tm2-rim_top
step slack-rim_top             make place-gate-rim_top
step route-rim_top             make final-rim_top
step routed-rim_top            python3 scripts/check_routed.py --level rim_top --figures build/backend/rim_top/figures_final.json --drc "$(final rim_top | sed 's|results|reports|')/5_2_eco_drc.rpt"
step layout-rim_top            signoff run signoff/rim_top.toml --only placement,macros,grid,routing -j 8 --out build/signoff/ci_rim_top_layout
step handoff                   make handoff
step handoff-check             make handoff-check
step platform-check            make platform-check
step equivalence-rim_beam      make equivalence-rim_beam EQUIVALENCE_STAGE=final
step equivalence-rim_top       make equivalence-rim_top EQUIVALENCE_STAGE=final

# ----------------------------------------------------------------------------
# Own checks on known bad inputs
# ----------------------------------------------------------------------------

step selftest-floorplan        make check-floorplan-selftest
step selftest-top-floorplan    make check-top-floorplan-selftest
step selftest-tm2              make check-tm2-selftest
step selftest-routed           bash -c '! python3 scripts/check_routed.py --level rim_beam --figures tests/cases/routed/figures_failing.json --drc tests/cases/routed/drc_markers.rpt --pending /dev/null'
step selftest-slack            bash -c '! python3 scripts/check_placed_slack.py --level rim_beam --report tests/cases/slack/placed_failing.json --pending /dev/null'
step selftest-utilization      make utilization-selftest
step selftest-flat-timing      make flat-timing-selftest
step selftest-analysis         make analysis-selftest
step selftest-handoff          make handoff-selftest
step selftest-platform         make platform-selftest
step selftest-area             make area-classes-selftest
step selftest-antenna          make antenna-selftest
step selftest-kept-macros      make check-kept-macros-selftest

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
