#!/usr/bin/env bash
# runs every CI step, goes on after a failure, and ends with the count
set -uo pipefail
passed=0
failed=0
failures=()

open_items=0

# an own check that fails while signoff/pending lists its key is an open item,
# and one that passes while listed is a stale row, which fails
listed() {
    grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
    local name=$1
    local key=$2
    shift 2
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        if [ -n "$key" ] && listed "$key"; then
            failed=$((failed + 1))
            failures+=("$name")
            echo "=== $name: FAIL, passes but signoff/pending still lists $key ($((SECONDS - start)) s)"
        else
            passed=$((passed + 1))
            echo "=== $name: pass ($((SECONDS - start)) s)"
        fi
    elif [ -n "$key" ] && listed "$key"; then
        passed=$((passed + 1))
        open_items=$((open_items + 1))
        echo "=== $name: open, listed in signoff/pending as $key ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# sign-off verdicts are read from the last line, since PARTIAL and OPEN exit 0 too
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

step lock "" signoff lock
step top-function "" verdict build/ci/top_function.log \
    signoff run signoff/vsb_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step tile-function "" verdict build/ci/tile_function.log \
    signoff run signoff/vsb_tile.toml --only lock,design,bench --out build/signoff/ci_tile
step eco-sources "" make eco-src
step eco-function "" verdict build/ci/eco_function.log \
    signoff run signoff/vsb_top_eco.toml --only lock,design,bench --out build/signoff/ci_eco
step eco-mutants "" make eco-mutants
step depth4 prims_per_kcycle_depth4 make bench-depth4
step tile-place "" make tile-place THREADS=8
step tile-views "" make views THREADS=8
step tile-equivalence "" make equiv-tile
step top-synthesis "" make build/vsb_top/synth.v
step tile-early "" verdict build/ci/tile_early.log \
    signoff run signoff/vsb_tile.toml --early build/vsb_tile/placed.def --out build/signoff/ci_tile_early
step top-early "" verdict build/ci/top_early.log \
    signoff run signoff/vsb_top.toml --early build/vsb_top/synth.v --out build/signoff/ci_top_early
step floorplan check_floorplan make check-floorplan
step vt-share vt_share make check-vt
step scan-shift scan_shift make check-scan
step xprop xprop_check make check-xprop
step own-checks-fail "" make check-selftest

# the 1.15 GHz grade
step grade-sources "" make GRADE=1150 grade-src
step grade-function "" verdict build/ci/grade_function.log \
    signoff run signoff/vsb_top_1150.toml --only lock,design,bench --out build/signoff/ci_top_1150
step grade-late-start-bad "" make late-start-bad
step grade-late-start-1050 late_start_1050 make late-start-1050
step grade-tile-place "" make GRADE=1150 tile-place THREADS=8
step grade-tile-views "" make GRADE=1150 views THREADS=8
step grade-tile-equivalence "" make GRADE=1150 equiv-tile
step grade-top-synthesis "" make GRADE=1150 build/1150/vsb_top/synth.v
step grade-tile-early "" verdict build/ci/grade_tile_early.log \
    signoff run signoff/vsb_tile_1150.toml --early build/1150/vsb_tile/placed.def --out build/signoff/ci_tile_1150_early
step grade-top-early "" verdict build/ci/grade_top_early.log \
    signoff run signoff/vsb_top_1150.toml --early build/1150/vsb_top/synth.v --out build/signoff/ci_top_1150_early
step grade-floorplan check_floorplan_1150 make GRADE=1150 check-floorplan
step grade-vt-share vt_share_1150 make GRADE=1150 check-vt

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "open items in signoff/pending: $open_items"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
