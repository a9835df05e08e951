#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every change
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

signoff_only() {
    local config=$1 groups=$2 out=$3
    local log
    log=$(mktemp)
    signoff run "$config" --only "$groups" --out "$out" -j 8 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(tail -n 1 "$log")
    rm -f "$log"
    [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN) ]]
}

signoff_early() {
    local config=$1 input=$2
    local log
    log=$(mktemp)
    signoff run "$config" --early "$input" -j 8 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict
    verdict=$(tail -n 1 "$log")
    rm -f "$log"
    [ "$status" -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|PARTIAL|OPEN) ]]
}

# Flow through global placement of the partition, beside the function checks
mkdir -p build/ci
make ci-part-gpl > build/ci/flow.log 2>&1 &
flow_job=$!

# Function
step "partition lock, design, bench, mutants, coverage" signoff_only signoff/ilv_part.toml lock,design,bench,mutants,coverage build/ci/ilv_part
step "top lock, design, bench, mutants, coverage" signoff_only signoff/ruyigi_ilv.toml lock,design,bench,mutants,coverage build/ci/ruyigi_ilv
step "release 1.1 patched copy" make readback-src
step "release 1.1 top lock, design, bench, mutants, coverage" signoff_only signoff/ruyigi_ilv_readback.toml lock,design,bench,mutants,coverage build/ci/ruyigi_ilv_readback

flow_wait() {
    local status=0
    wait "$flow_job" || status=$?
    tail -n 40 build/ci/flow.log
    return "$status"
}
step "partition flow to global placement" flow_wait
step "floorplan and scan targets" make check-floorplan

# Constraints before routing
step "partition early" signoff_early signoff/ilv_part.toml build/ilv_part/ci/gpl.odb
step "top synthesis from the committed partition views" make ci-top-synth PART_VIEW_DIR=views/ilv_part
step "top early" signoff_early signoff/ruyigi_ilv.early.toml build/ruyigi_ilv/synth/synth.v
step "release 1.1 synthesis of the patched spine" make readback-synth
step "release 1.1 top early" signoff_early signoff/ruyigi_ilv_readback.toml build/readback/synth/synth.v

if [ -n "$failures" ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
