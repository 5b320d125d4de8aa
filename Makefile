SHELL := /bin/bash
THREADS ?= 4
TEST ?= workload
SEED ?= 1

.PHONY: handoff signoff all sim bench bench-depth4 tile-place top-place views equiv-tile early checks check-floorplan check-vt check-scan check-xprop check-selftest ci clean FORCE
all: tile-place

# content stamps
# A stamp is rewritten only when its file's content changes, so a stage is
# redone when its inputs change and not when their dates do.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:
.PRECIOUS: $(STAMPS)/%.md5

include tools/tools.mk

TILE := build/vsb_tile
TOP := build/vsb_top
KIT := /opt/orfs/flow/platforms/asap7

# one bench run in the project's simulator
sim:
	mkdir -p build/sim
	$(SIMULATE) -f tb/files.f --top vsb_top_tb --seed $(SEED) +test=$(TEST) +period_ns=0.952 | tee build/sim/$(TEST).log
	grep -q '^BENCH PASS' build/sim/$(TEST).log

# the small-primitive run with the tile's queue at its smallest depth
bench-depth4:
	mkdir -p build/sim
	$(SIMULATE) -f tb/files.f --top vsb_top_tb --seed $(SEED) +define+VSB_QUEUE_DEPTH=4 +test=small +period_ns=0.952 | tee build/sim/small_depth4.log
	grep -q '^BENCH PASS' build/sim/small_depth4.log
	awk '$$1 == "FIGURE" && $$2 == "prims_per_kcycle" { found = 1; print "prims_per_kcycle at depth 4:", $$3, "(goal 950)"; if ($$3 < 950) bad = 1 } END { exit (!found || bad) }' build/sim/small_depth4.log

# sign-off bench of both levels
bench:
	signoff run signoff/vsb_top.toml --only lock,design,bench --out build/signoff/top_bench
	signoff run signoff/vsb_tile.toml --only lock,design,bench --out build/signoff/tile_bench

# layout through placement
tile-place: $(TILE)/placed.odb $(TILE)/placed_func.rpt $(TILE)/placed_shift.rpt
views: $(TILE)/vsb_tile.lef $(TILE)/vsb_tile_SS.lib $(TILE)/vsb_tile_TT.lib $(TILE)/vsb_tile_FF.lib
top-place: $(TOP)/placed.odb $(TOP)/placed_func.rpt $(TOP)/placed_shift.rpt $(TOP)/placed_mbist.rpt

# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF; the SDCs are in constraints/
handoff: views $(TILE)/final.gds $(TOP)/final.gds $(TOP)/vsb_top.lef $(TOP)/vsb_top_SS.lib $(TOP)/vsb_top_TT.lib $(TOP)/vsb_top_FF.lib

# equivalence of the placed tile with the RTL
equiv-tile: $(TILE)/placed_proof.log

# constraints and taps before routing
early: $(TILE)/placed.odb $(TOP)/synth.v
	signoff run signoff/vsb_tile.toml --early $(TILE)/placed.def --out build/signoff/tile_early
	signoff run signoff/vsb_top.toml --early $(TOP)/synth.v --out build/signoff/top_early

# the project's own checks on what is built
checks: check-floorplan check-vt check-scan check-xprop
check-floorplan: $(TILE)/placed.odb
	python3 scripts/check_floorplan.py vsb_tile $(TILE)/placed.def
check-vt: $(TILE)/placed.odb
	python3 scripts/vt_share.py vsb_tile=$(TILE)/placed.def
check-scan: $(TILE)/placed.odb $(CELL_MODELS)
	$(CHECK_SIMULATE) python3 scripts/scan_shift.py --level vsb_tile --def $(TILE)/placed.def --cell-models $(CELL_MODELS)
check-xprop:
	$(CHECK_SIMULATE) python3 scripts/xprop_check.py

# each own check fails on its bad input with the failure it names
check-selftest: $(CELL_MODELS)
	mkdir -p build/checks
	! python3 scripts/check_floorplan.py vsb_top tests/cases/floorplan_bad/vsb_top.def --lef tests/cases/floorplan_bad/vsb_tile.lef > build/checks/floorplan_bad.log 2>&1
	grep -q '^FAIL' build/checks/floorplan_bad.log
	! python3 scripts/vt_share.py slvt_heavy=tests/cases/vt_share/slvt_heavy.v > build/checks/vt_bad.log 2>&1
	grep -q 'FAIL vt_share slvt_heavy: SLVT 57.1%' build/checks/vt_bad.log
	! $(CHECK_SIMULATE) python3 scripts/scan_shift.py --level vsb_tile --netlist tests/cases/scan_shift/broken_link.v --cell-models $(CELL_MODELS) --label broken_link > build/checks/scan_bad.log 2>&1
	grep -q 'FAIL scan_shift broken_link link scan_in\[5\]' build/checks/scan_bad.log
	! $(CHECK_SIMULATE) python3 scripts/xprop_check.py --netlist tests/cases/xprop_check/unreset_ready.v --cell-models $(CELL_MODELS) --label unreset_ready > build/checks/xprop_bad.log 2>&1
	grep -q 'FAIL xprop unreset_ready func prim_ready' build/checks/xprop_bad.log
	! python3 scripts/flat_timing.py --top-netlist tests/cases/flat_timing/top.v --tile-netlist tests/cases/flat_timing/tile.v --top-spef tests/cases/flat_timing/top_late_tile_clock.spef --tile-spef tests/cases/flat_timing/tile.spef --sdc tests/cases/flat_timing/clocks.sdc --sta "$(CHECK_TIMER)" --build build/checks/flat_bad > build/checks/flat_bad.log 2>&1
	grep -q 'FAIL flat_timing func SS hold' build/checks/flat_bad.log
	! python3 scripts/ir_map.py tile tests/cases/ir_map --run "a test case" --out build/checks/ir_map_case > build/checks/ir_bad.log 2>&1
	grep -q 'FAIL ir_map tile: cannot run: tests/cases/ir_map/ir/VDD.voltage.csv:4' build/checks/ir_bad.log

ci:
	bash scripts/ci.sh

# every level from the RTL to GDS, then the sign-off command and the own checks
signoff: handoff $(CELL_MODELS)
	CHECK_SIMULATE="$(subst ',,$(CHECK_SIMULATE))" CHECK_TIMER="$(CHECK_TIMER)" CELL_MODELS=$(CELL_MODELS) bash scripts/signoff.sh

clean:
	rm -rf $(TILE) $(TOP) build/sim build/equiv build/signoff build/checks $(STAMPS)
