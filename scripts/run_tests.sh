#!/usr/bin/env bash

set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
STATUS=$LOGS/status

# THREADS
# signoff charges four cores to every bench compile, but a compile spends nearly all of its time on one core in
# the bench's largest file (about ten minutes for the top's bench and four for the quarter's). The top is
# therefore given enough to start all three of its compiles at once, and the quarter three of its five, so that
# neither of them waits for a core. Those compiles keep about six cores busy, the layout branch four and the
# short checks one. The mutant runs at the end can hold up to 12 processes for a minute or two.
QUARTER_JOBS=9
TOP_JOBS=12
LAYOUT_THREADS=4
LANE_THREADS=2

ALL_STEPS="lock signoff-order x-after-reset quarter-function top-function quarter-flow quarter-early top-early floorplan scan-shift checks-bad"
selected=" ${TEST_STEPS:-$ALL_STEPS} "

# STEPS
# Every step writes its output to build/ci/NAME.log and its verdict and seconds to build/ci/status/NAME.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=FAIL
    echo "=== $name: started"
    if "$@" > $LOGS/$name.log 2>&1; then
        verdict=pass
    fi
    echo "$verdict $((SECONDS - start))" > $STATUS/$name
    echo "=== $name: $verdict ($((SECONDS - start)) s)"
}

skip() {
    local name=$1
    local reason=$2
    echo "not run: $reason" > $LOGS/$name.log
    echo "FAIL 0 not run, $reason" > $STATUS/$name
    echo "=== $name: FAIL (not run, $reason)"
}

# A signoff verdict line must be PASS, OPEN or PARTIAL.
verdict() {
    local name=$1
    shift
    "$@" && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' $LOGS/$name.log
}

passed() {
    [ "$(cut -d' ' -f1 $STATUS/$1 2>/dev/null)" = pass ]
}

is_selected() {
    [[ $selected == *" $1 "* ]]
}

unknown() {
    echo "no such step: $1"
    return 1
}

# The steps that each selected name stands for, in the order of the summary.
parts() {
    case $1 in
        x-after-reset) echo x-after-reset x-after-reset-bad-case ;;
        floorplan) echo floorplan floorplan-bad-case ;;
        scan-shift) echo scan-shift scan-shift-bad-case ;;
        checks-bad) echo flat-timing-bad-case quarter-checks-bad-case power-sources-bad-case antenna-bad-case ;;
        *) echo "$1" ;;
    esac
}

# BRANCHES
short_checks() {
    if is_selected lock; then
        step lock signoff lock
    fi
    if is_selected signoff-order; then
        step signoff-order scripts/check_signoff_order.sh
    fi
    if is_selected x-after-reset; then
        step x-after-reset make check-x-rtl
        step x-after-reset-bad-case make check-x-bad
    fi
    if is_selected checks-bad; then
        step flat-timing-bad-case make FLAT_THREADS=1 flat-timing-bad
        step quarter-checks-bad-case make quarter-checks-bad
        step power-sources-bad-case make top-power-sources-check-bad
        step antenna-bad-case make THREADS=1 antenna-gds-bad
    fi
    for name in $selected; do
        case " $ALL_STEPS " in
            *" $name "*) ;;
            *) step "$name" unknown "$name" ;;
        esac
    done
}

quarter_early() {
    step quarter-early verdict quarter-early \
        signoff run signoff/fbm_quarter.toml --early build/fbm_quarter/global/global.odb -j $1 --out $LOGS/signoff-quarter-early
}

scan_shift() {
    step scan-shift make CHECK_THREADS=$1 check-scan-quarter SCAN_STAGE=global
    step scan-shift-bad-case make CHECK_THREADS=$1 check-scan-bad SCAN_STAGE=global
}

floorplan() {
    step floorplan make THREADS=$1 quarter-floorplan-check
    step floorplan-bad-case make THREADS=$1 quarter-floorplan-check-bad
}

top_early() {
    step top-early verdict top-early make THREADS=$1 top-early
}

# The quarter's database comes first, and the checks on it then run in two lanes. Every make that reads the
# tech set-up (floorplan, its bad case and top-early) stays in one lane, because each of them rewrites the
# set-up's inputs.sha, and two makes that do so at once can lose the file. Without quarter-flow the steps run
# in turn, and floorplan builds the database as before.
layout() {
    if ! is_selected quarter-flow; then
        is_selected quarter-early && quarter_early $LAYOUT_THREADS
        is_selected top-early && top_early $LAYOUT_THREADS
        is_selected floorplan && floorplan $LAYOUT_THREADS
        is_selected scan-shift && scan_shift $LAYOUT_THREADS
        return 0
    fi

    step quarter-flow make THREADS=$LAYOUT_THREADS quarter-ci

    if passed quarter-flow; then
        {
            is_selected quarter-early && quarter_early $LANE_THREADS
            is_selected scan-shift && scan_shift $LANE_THREADS
        } &
    else
        for name in quarter-early scan-shift; do
            is_selected $name && for part in $(parts $name); do skip $part "quarter-flow failed"; done
        done
    fi
    if is_selected floorplan; then
        if passed quarter-flow; then
            step floorplan make THREADS=$LANE_THREADS quarter-floorplan-check
        else
            skip floorplan "quarter-flow failed"
        fi
        step floorplan-bad-case make THREADS=$LANE_THREADS quarter-floorplan-check-bad
    fi
    is_selected top-early && top_early $LANE_THREADS
    wait
}

# RUN
mkdir -p $LOGS
rm -rf $STATUS
mkdir -p $STATUS
steps=$(for name in $selected; do parts $name; done)
for name in $steps; do
    rm -f $LOGS/$name.log
done

start=$SECONDS
short_checks &
is_selected quarter-function && step quarter-function verdict quarter-function \
    signoff run signoff/fbm_quarter.toml --only lock,design,bench,coverage,mutants -j $QUARTER_JOBS --out $LOGS/signoff-quarter-function &
is_selected top-function && step top-function verdict top-function \
    signoff run signoff/fbm.toml --only lock,design,bench,coverage,mutants -j $TOP_JOBS --out $LOGS/signoff-top-function &
layout &
wait

# SUMMARY
failures=()
passes=0
echo
for name in $steps; do
    if [ -f $STATUS/$name ]; then
        read -r verdict seconds reason < $STATUS/$name
    else
        verdict=FAIL seconds=0 reason="not run"
    fi
    if [ "$verdict" = pass ]; then
        passes=$((passes + 1))
    else
        failures+=("$name")
    fi
    printf "%-26s %-5s %6s s  %s\n" "$name" "$verdict" "$seconds" "${reason:-}"
    reason=
done

for name in "${failures[@]}"; do
    echo
    echo "--- $name: last lines of $LOGS/$name.log"
    tail -n 30 $LOGS/$name.log 2>/dev/null
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passes passed, ${#failures[@]} failed, $((SECONDS - start)) s"
[ ${#failures[@]} -eq 0 ]
