#!/usr/bin/env bash
# Runs the landing checks in order and counts them. A step that cannot run fails.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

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
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# a signoff verdict line must be PASS, OPEN or PARTIAL
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci
steps=${TEST_STEPS:-lock x-after-reset quarter-function top-function eco-function quarter-flow quarter-early top-early floorplan scan-shift checks-bad}

for name in $steps; do
    case $name in
        lock)
            step lock signoff lock ;;
        quarter-function)
            step quarter-function verdict build/ci/quarter-function.log \
                signoff run signoff/fbm_quarter.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-quarter-function ;;
        top-function)
            step top-function verdict build/ci/top-function.log \
                signoff run signoff/fbm.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-top-function ;;
        eco-function)
            step eco-sources make eco-src
            step eco-function verdict build/ci/eco-function.log \
                signoff run signoff/fbm_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-eco-function ;;
        quarter-flow)
            step quarter-flow make quarter-ci ;;
        quarter-early)
            step quarter-early verdict build/ci/quarter-early.log \
                signoff run signoff/fbm_quarter.toml --early build/fbm_quarter/global/global.odb --out build/ci/signoff-quarter-early ;;
        top-early)
            step top-early verdict build/ci/top-early.log \
                make top-early ;;
        x-after-reset)
            step x-after-reset make check-x-rtl
            step x-after-reset-bad-case make check-x-bad ;;
        scan-shift)
            step scan-shift make check-scan-quarter SCAN_STAGE=global
            step scan-shift-bad-case make check-scan-bad SCAN_STAGE=global ;;
        floorplan)
            step floorplan make quarter-floorplan-check
            step floorplan-bad-case make quarter-floorplan-check-bad ;;
        checks-bad)
            step flat-timing-bad-case make flat-timing-bad
            step quarter-checks-bad-case make quarter-checks-bad
            step power-sources-bad-case make top-power-sources-check-bad ;;
        *)
            step "$name" false ;;
    esac
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
