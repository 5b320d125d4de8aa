#!/usr/bin/env bash
# runs every CI step, goes on after a failure, and ends with the count
# The two speed grades run side by side, each in its own order and log, and their counts
# are added at the end.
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

# The result line also goes to the console (fd 3), so that the progress of both grades
# shows while their logs are written.
step() {
    local name=$1
    local key=$2
    shift 2
    echo "=== $name: $*"
    local start=$SECONDS
    local result
    if "$@" 3>&- 4>&- 5>&-; then
        if [ -n "$key" ] && listed "$key"; then
            failed=$((failed + 1))
            failures+=("$name")
            result="FAIL, passes but signoff/pending still lists $key"
        else
            passed=$((passed + 1))
            result=pass
        fi
    elif [ -n "$key" ] && listed "$key"; then
        passed=$((passed + 1))
        open_items=$((open_items + 1))
        result="open, listed in signoff/pending as $key"
    else
        failed=$((failed + 1))
        failures+=("$name")
        result=FAIL
    fi
    result="$result ($((SECONDS - start)) s)"
    echo "=== $name: $result"
    echo "[$label] $name: $result" >&3
}

# sign-off verdicts are read from the last line, since PARTIAL and OPEN exit 0 too
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# The 1.15 GHz grade copies its pins from the 1.05 GHz layouts. The 1.05 GHz chain holds
# a lock on each level (fd 4 for the tile, fd 5 for the top) until that level's pins
# stage has run, and the grade waits on it. A chain that stops early releases it too,
# and the grade's make then fails on the missing pins.
wait_for_pins() {
    local level=$1
    local start=$SECONDS
    flock build/ci/pins_$level.lock true
    echo "--- waited $((SECONDS - start)) s for build/$level/pins.def"
}

# the 1.05 GHz grade
# Its layout goes first, since the 1.15 GHz grade waits on the pins of both levels.
grade_1050() {
    step lock "" signoff lock
    step tile-place "" make tile-place THREADS=8
    flock -u 4
    step tile-views "" make views THREADS=8
    step tile-equivalence "" make equiv-tile
    step top-synthesis "" make build/vsb_top/synth.v
    step top-pins "" make build/vsb_top/pins.odb THREADS=8
    flock -u 5

    step top-function "" verdict build/ci/top_function.log \
        signoff run signoff/vsb_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
    step tile-function "" verdict build/ci/tile_function.log \
        signoff run signoff/vsb_tile.toml --only lock,design,bench --out build/signoff/ci_tile
    step eco-mutants "" make eco-mutants
    step depth4 prims_per_kcycle_depth4 make bench-depth4
    step data-first-bad "" make data-first-bad

    # the reset check on the synthesized top, and on release 1.2's, which must fail
    step before-synthesis "" make build/eco/synth.v
    step reset-cones reset_cones make reset-cones

    step tile-early "" verdict build/ci/tile_early.log \
        signoff run signoff/vsb_tile.toml --early build/vsb_tile/placed.def --out build/signoff/ci_tile_early
    step top-early "" verdict build/ci/top_early.log \
        signoff run signoff/vsb_top.toml --early build/vsb_top/synth.v --out build/signoff/ci_top_early
    step floorplan check_floorplan make check-floorplan
    step vt-share vt_share make check-vt
    step scan-shift scan_shift make check-scan
    step xprop xprop_check make check-xprop
    step own-checks-fail "" make check-selftest
}

# the 1.15 GHz grade
# Its bench runs go first, while the 1.05 GHz chain places its tile, and release 1.5's
# mutants go last, beside that chain's last steps.
grade_1150() {
    step grade-sources "" make GRADE=1150 grade-src
    step grade-late-start-bad "" make late-start-bad
    step grade-late-start-1050 late_start_1050 make late-start-1050
    step grade-top-sources "" make GRADE=1150 top-src
    step grade-function "" verdict build/ci/grade_function.log \
        signoff run signoff/vsb_top_1150.toml --only lock,design,bench --out build/signoff/ci_top_1150
    step grade-eco-response90 "" make response90
    step grade-eco-response110 "" make response110
    step grade-eco-response90-bad "" make response90-bad
    step grade-data-first-bad "" make GRADE=1150 data-first-bad
    step grade-eco-fill-review "" make queue-fill-review

    wait_for_pins vsb_tile
    step grade-tile-place "" make GRADE=1150 tile-place THREADS=8
    step grade-tile-views "" make GRADE=1150 views THREADS=8
    step grade-tile-equivalence "" make GRADE=1150 equiv-tile

    # release 1.6's tile, laid out again from release 1.4's stitched placement, which the
    # grade's top holds
    step power-tile-function "" verdict build/ci/power_tile_function.log \
        signoff run signoff/vsb_tile_1150_power.toml --only lock,design --out build/signoff/ci_tile_1150_power
    step power-place "" make GRADE=1150 power-place THREADS=8
    step power-tile-early "" verdict build/ci/power_tile_early.log \
        signoff run signoff/vsb_tile_1150_power.toml --early build/1150/power/vsb_tile/placed.def \
        --out build/signoff/ci_tile_1150_power_early
    step power-pins-bad tile_pins_1150_power make GRADE=1150 power-pins-bad
    step power-tile "" make GRADE=1150 power-tile THREADS=8
    step grade-top-synthesis "" make GRADE=1150 build/1150/vsb_top/synth.v
    step grade-before-synthesis "" make GRADE=1150 build/1150/eco/synth.v
    step grade-reset-cones reset_cones_1150 make GRADE=1150 reset-cones
    wait_for_pins vsb_top
    step grade-top-place "" make GRADE=1150 top-place THREADS=8

    step grade-tile-early "" verdict build/ci/grade_tile_early.log \
        signoff run signoff/vsb_tile_1150.toml --early build/1150/vsb_tile/placed.def --out build/signoff/ci_tile_1150_early
    step grade-top-early "" verdict build/ci/grade_top_early.log \
        signoff run signoff/vsb_top_1150.toml --early build/1150/vsb_top/synth.v --out build/signoff/ci_top_1150_early
    step grade-floorplan check_floorplan_1150 make GRADE=1150 check-floorplan
    step grade-top-floorplan check_floorplan_1150 python3 scripts/check_floorplan.py vsb_top build/1150/vsb_top/placed.def \
        --lef build/1150/power/vsb_tile/vsb_tile.lef --spares build/1150/vsb_top/spares.txt
    step grade-vt-share vt_share_1150 make GRADE=1150 check-vt
    step grade-eco-mutants eco_mutants_1150 make grade-eco-mutants
}

# one grade's steps into its log, and its counts and wall time into a file
run_grade() {
    local grade=$1
    local start=$SECONDS
    label=${labels[$grade]}
    grade_$grade > build/ci/steps_$grade.log 2>&1
    echo "$passed $failed $open_items $((SECONDS - start)) ${failures[*]}" > build/ci/count_$grade
}

declare -A labels=([1050]="1.05 GHz" [1150]="1.15 GHz")
mkdir -p build/ci
rm -f build/ci/count_*

# Every make call refreshes the content stamps as it reads the Makefile, and rewrites a
# stamp only when its file has changed. This call leaves them all current, so the calls
# that run side by side only compare them, each in a temporary file of its own.
make --no-print-directory --question build/stamps/design.json.md5

exec 3>&1 4>build/ci/pins_vsb_tile.lock 5>build/ci/pins_vsb_top.lock
flock 4
flock 5
( run_grade 1050 ) &
( run_grade 1150 ) 4>&- 5>&- &
exec 4>&- 5>&-
wait

for grade in 1050 1150; do
    echo
    echo "--- ${labels[$grade]} grade, build/ci/steps_$grade.log"
    cat build/ci/steps_$grade.log
done
echo
for grade in 1050 1150; do
    if ! read -r grade_passed grade_failed grade_open grade_seconds grade_failures < build/ci/count_$grade; then
        grade_passed=0
        grade_failed=1
        grade_open=0
        grade_seconds="?"
        grade_failures="grade-$grade"
    fi
    echo "${labels[$grade]} grade: $grade_passed passed, $grade_failed failed ($grade_seconds s)"
    passed=$((passed + grade_passed))
    failed=$((failed + grade_failed))
    open_items=$((open_items + grade_open))
    failures+=($grade_failures)
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "open items in signoff/pending: $open_items"
echo "wall time: $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
