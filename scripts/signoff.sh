#!/usr/bin/env bash
# runs the sign-off command on both levels of both speed grades and the project's own
# checks on the built layouts, goes on after a failure, and ends with the count
set -uo pipefail
passed=0
failed=0
failures=()

listed() {
    grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

check() {
    local name=$1
    local key=$2
    shift 2
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    elif [ -n "$key" ] && listed "$key"; then
        passed=$((passed + 1))
        echo "=== $name: open, listed in signoff/pending as $key"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

# sign-off verdicts are read from the last line: PASS signs off, OPEN leaves pending rows.
# Every run is a release run, which compares its figures with the committed
# runs/signoff.csv; the record is written beforehand by 'signoff run ... --record' in a
# run of its own and committed, since a release run may not write it.
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}

# a check on a bad input, which must fail with the given line
fails_with() {
    local log=$1
    local line=$2
    shift 2
    ! "$@" > "$log" 2>&1 && grep -qF "$line" "$log"
}

kit_lef=/opt/orfs/flow/platforms/asap7/lef
mkdir -p build/checks

# the reset check on a top's synthesized and routed netlists, and on the netlist of the
# release before the reset patch, which must fail on the CDC FIFO's kept pointers
reset_cones() {
    local suffix=$1
    local top=$2
    local tile_lib=$3
    local old=$4
    check reset-cones-synth$suffix reset_cones$suffix python3 scripts/check_reset_cones.py $top/synth.v \
        --macro-lib $tile_lib --label synth$suffix
    check reset-cones-final$suffix reset_cones$suffix python3 scripts/check_reset_cones.py $top/final.v \
        --macro-lib $tile_lib --label final$suffix
    check reset-cones-bad$suffix reset_cones$suffix fails_with build/checks/reset_cones_bad$suffix.log \
        "FAIL check_reset_cones before$suffix R3" \
        python3 scripts/check_reset_cones.py $old --macro-lib $tile_lib --label before$suffix
}

# the 1.05 GHz grade, release 1.7: release 1.1's tile under the top laid out again
grade_1050() {
    export VSB_GRADE=1050
    local tile=build/vsb_tile
    local top=build/vsb_top
    local run_name="make signoff, commit $(git rev-parse --short HEAD)"

    # The tile goes first: the top's run reads the tile's report, and counts the tile's power
    # only when the tile's GDS is the one that report was made from.
    check signoff-tile "" verdict build/checks/signoff_tile.log signoff run signoff/vsb_tile.toml --release --out build/signoff/vsb_tile
    check signoff-top "" verdict build/checks/signoff_top.log signoff run signoff/vsb_top.toml --release --out build/signoff/vsb_top

    reset_cones "" $top $tile/vsb_tile_SS.lib build/eco/synth.v
    check eco-mutants eco_mutants env "$CHECK_SIMULATE" python3 scripts/eco_mutants.py --source build/top_src \
        --build build/mutants

    # The tile's utilization is the floorplan's, judged at placement: the routed tile's rows
    # are full of fillers.
    check floorplan-tile check_floorplan python3 scripts/check_floorplan.py vsb_tile $tile/placed.def
    check floorplan-top check_floorplan python3 scripts/check_floorplan.py vsb_top $top/final.def --lef $tile/vsb_tile.lef
    check vt-share vt_share python3 scripts/vt_share.py vsb_tile=$tile/final.def vsb_top=$top/final.def
    check scan-tile scan_shift env "$CHECK_SIMULATE" python3 scripts/scan_shift.py --level vsb_tile --def $tile/final.def \
        --cell-models "$CELL_MODELS"
    check scan-top scan_shift env "$CHECK_SIMULATE" python3 scripts/scan_shift.py --level vsb_top --def $top/final.def \
        --def $tile/final.def --lef $kit_lef/fakeregfile_64x64.lef --lef $kit_lef/fakeregfile_128x64.lef \
        --lef $tile/vsb_tile.lef --cell-models "$CELL_MODELS"
    check xprop-netlist xprop_check env "$CHECK_SIMULATE" python3 scripts/xprop_check.py --netlist $top/final.v \
        --netlist $tile/final.v --cell-models "$CELL_MODELS"
    check clock-tree clock_tree env TOP_NETLIST=$top/final.v TILE_NETLIST=$tile/final.v TOP_SPEF=$top/final.spef \
        TILE_SPEF=$tile/final.spef $CHECK_TIMER scripts/clock_tree.tcl
    check flat-timing flat_timing python3 scripts/flat_timing.py --top-netlist $top/final.v --tile-netlist $tile/final.v \
        --top-spef $top/final.spef --tile-spef $tile/final.spef --sta "$CHECK_TIMER"
    check ir-map-tile ir_map python3 scripts/ir_map.py tile build/signoff/vsb_tile --run "$run_name" --out build/checks/ir
    check ir-map-top ir_map python3 scripts/ir_map.py top build/signoff/vsb_top --tile-run build/signoff/vsb_tile \
        --run "$run_name" --out build/checks/ir
    check views views_check make --no-print-directory GRADE=1050 check-views
    check grid-tables grid_tables python3 scripts/grid_tables.py --tile-def $tile/final.def --tile-lef $tile/vsb_tile.lef \
        --top-def $top/final.def --sources signoff/vsb_top.sources.toml --run "$run_name" --out build/checks/grid.rst
}

# the 1.15 GHz grade, release 1.7: release 1.6's tile, laid out again for power from release
# 1.4's, under the top laid out again
# Its own checks read the grade's builds, and keys and outputs carry the grade's suffix.
grade_1150() {
    export VSB_GRADE=1150
    local old_tile=build/1150/vsb_tile
    local tile=build/1150/power/vsb_tile
    local top=build/1150/vsb_top
    local plan=$top/spares.txt
    local run_name="make signoff, commit $(git rev-parse --short HEAD)"
    mkdir -p build/checks/clock_tree_1150
    check signoff-tile-1150 "" verdict build/checks/signoff_tile_1150.log signoff run signoff/vsb_tile_1150.toml --release \
        --out build/signoff/vsb_tile_1150
    check signoff-tile-1150-power "" verdict build/checks/signoff_tile_1150_power.log \
        signoff run signoff/vsb_tile_1150_power.toml --release --out build/signoff/vsb_tile_1150_power
    check signoff-top-1150 "" verdict build/checks/signoff_top_1150.log signoff run signoff/vsb_top_1150.toml --release \
        --out build/signoff/vsb_top_1150

    reset_cones _1150 $top $tile/vsb_tile_SS.lib build/1150/eco/synth.v
    check eco-mutants-1150 eco_mutants_1150 make --no-print-directory grade-eco-mutants

    # the tile's tree, power and drop against release 1.6's targets; release 1.4's tile fails
    check tile-tree-1150 tile_tree_1150_power python3 scripts/tile_tree.py $tile/final.def \
        build/signoff/vsb_tile_1150_power/report.json
    check tile-tree-bad-1150 tile_tree_1150_power fails_with build/checks/tile_tree_bad.log \
        "FAIL tile_tree buffers: 296 clock buffers" python3 scripts/tile_tree.py $old_tile/final.def \
        build/signoff/vsb_tile_1150/report.json

    # the tile's pins against release 1.4's views, and the swap's list against the clock nets
    local pins_old="--old-lef $old_tile/vsb_tile.lef --old-liberty $old_tile/vsb_tile_{corner}.lib --old-def $old_tile/final.def"
    check tile-pins-1150 tile_pins_1150_power python3 scripts/check_tile_pins.py $pins_old \
        --new-lef $tile/vsb_tile.lef --new-liberty "$tile/vsb_tile_{corner}.lib" --new-def $tile/final.def
    check tile-pins-bad-1150 tile_pins_1150_power make --no-print-directory GRADE=1150 power-pins-bad
    check swap-list-1150 swap_list_1150_power python3 scripts/check_swap.py $tile/vt_swap.txt $tile/final.def
    { cat $tile/vt_swap.txt; printf 'clkbuf_0_core_clk\tBUFx16f_ASAP7_75t_SL\tBUFx16f_ASAP7_75t_L\t0.0\n'; } \
        > build/checks/vt_swap_clock_root.txt
    check swap-list-bad-1150 swap_list_1150_power fails_with build/checks/swap_list_bad.log \
        "FAIL check_swap clock cells: 1 swapped cells on a clock net or clock gates: clkbuf_0_core_clk" \
        python3 scripts/check_swap.py build/checks/vt_swap_clock_root.txt $tile/final.def

    check floorplan-tile-1150 tile_utilization_1150_power python3 scripts/check_floorplan.py vsb_tile $tile/placed.def \
        --spares $old_tile/spares.txt
    check spares-tile-1150 check_floorplan_1150 python3 scripts/check_floorplan.py vsb_tile $tile/final.def \
        --spares $old_tile/spares.txt --spares-only
    check floorplan-top-1150 check_floorplan_1150 python3 scripts/check_floorplan.py vsb_top $top/final.def \
        --lef $tile/vsb_tile.lef --same-blocks build/vsb_top/final.def --spares $plan
    check vt-share-1150 vt_share_1150 python3 scripts/vt_share.py vsb_tile=$tile/final.def vsb_top=$top/final.def
    # Each grade's scratch folders are its own, since the grades run side by side.
    check scan-tile-1150 scan_shift_1150 env "$CHECK_SIMULATE" python3 scripts/scan_shift.py --level vsb_tile \
        --def $tile/final.def --cell-models "$CELL_MODELS" --build build/checks/scan_vsb_tile_1150
    check scan-top-1150 scan_shift_1150 env "$CHECK_SIMULATE" python3 scripts/scan_shift.py --level vsb_top \
        --def $top/final.def --def $tile/final.def --lef $kit_lef/fakeregfile_64x64.lef --lef $kit_lef/fakeregfile_128x64.lef \
        --lef $tile/vsb_tile.lef --cell-models "$CELL_MODELS" --build build/checks/scan_vsb_top_1150
    check xprop-netlist-1150 xprop_check_1150 env "$CHECK_SIMULATE" python3 scripts/xprop_check.py \
        --netlist $top/final.v --netlist $tile/final.v --cell-models "$CELL_MODELS" --build build/checks/xprop_netlist_1150
    check clock-tree-1150 clock_tree_1150 env TOP_NETLIST=$top/final.v TILE_NETLIST=$tile/final.v \
        TOP_SPEF=$top/final.spef TILE_SPEF=$tile/final.spef REPORT_DIR=build/checks/clock_tree_1150 \
        $CHECK_TIMER scripts/clock_tree.tcl
    check flat-timing-1150 flat_timing_1150 python3 scripts/flat_timing.py --top-netlist $top/final.v \
        --tile-netlist $tile/final.v --top-spef $top/final.spef --tile-spef $tile/final.spef --sta "$CHECK_TIMER" \
        --build build/checks/flat_timing_1150
    check ir-map-tile-1150 ir_map_1150 python3 scripts/ir_map.py tile build/signoff/vsb_tile_1150_power \
        --grade 1150 --run "$run_name" --out build/checks/ir_1150
    check ir-map-top-1150 ir_map_1150 python3 scripts/ir_map.py top build/signoff/vsb_top_1150 \
        --grade 1150 --tile-run build/signoff/vsb_tile_1150_power --run "$run_name" --out build/checks/ir_1150
    check views-1150 views_check_1150 make --no-print-directory GRADE=1150 check-views
    check proof-1150 proof_1150_power make --no-print-directory GRADE=1150 power-proof
    check grid-tables-1150 grid_tables_1150 python3 scripts/grid_tables.py --tile-def $tile/final.def \
        --tile-lef $tile/vsb_tile.lef --top-def $top/final.def --sources signoff/vsb_top.sources.toml --run "$run_name" \
        --out build/checks/grid_1150.rst
}

# The grades run side by side, each in its own order, and their counts are added.
summary() {
    echo "$passed $failed ${failures[*]}" > "$1"
}
rm -f build/checks/signoff_1050.count build/checks/signoff_1150.count
( grade_1050 > build/checks/signoff_1050.log 2>&1; summary build/checks/signoff_1050.count ) &
( grade_1150 > build/checks/signoff_1150.log 2>&1; summary build/checks/signoff_1150.count ) &
wait
cat build/checks/signoff_1050.log build/checks/signoff_1150.log
for grade in 1050 1150; do
    if ! read -r grade_passed grade_failed grade_failures < build/checks/signoff_$grade.count; then
        grade_passed=0
        grade_failed=1
        grade_failures="grade-$grade"
    fi
    passed=$((passed + grade_passed))
    failed=$((failed + grade_failed))
    failures+=($grade_failures)
done

if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
