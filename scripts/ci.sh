#!/usr/bin/env bash
# runs every CI step, goes on after a failure, and ends with the count
set -uo pipefail
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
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

# sign-off verdicts are read from the last line, since PARTIAL and OPEN exit 0 too
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

step lock verdict build/ci/lock.log signoff lock
step top-function verdict build/ci/top_function.log \
    signoff run signoff/vsb_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top
step tile-function verdict build/ci/tile_function.log \
    signoff run signoff/vsb_tile.toml --only lock,design,bench --out build/signoff/ci_tile
step depth4 make bench-depth4
step tile-place make tile-place THREADS=8
step tile-equivalence make equiv-tile
step top-synthesis make build/vsb_top/synth.v
step tile-early verdict build/ci/tile_early.log \
    signoff run signoff/vsb_tile.toml --early build/vsb_tile/placed.def --out build/signoff/ci_tile_early
step top-early verdict build/ci/top_early.log \
    signoff run signoff/vsb_top.toml --early build/vsb_top/synth.v --out build/signoff/ci_top_early
step own-checks make checks
step own-checks-fail make check-selftest

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
