SHELL := /bin/bash
THREADS ?= 4
TEST ?= workload
SEED ?= 1

.PHONY: all sim bench bench-depth4 tile-place top-place views equiv-tile early ci checks signoff clean
all: tile-place

include tools/tools.mk

TILE_STAGES := floorplan scan_swap pins taps grid global_place scan_stitch placed
TOP := build/vsb_top

# simulation of one bench run in the project's simulator
sim:
	mkdir -p build/sim
	$(SIMULATE) -f tb/files.f --top vsb_top_tb --seed $(SEED) +test=$(TEST) +period_ns=0.952 | tee build/sim/$(TEST).log

# the small-primitive run with the tile's queue at its smallest depth
bench-depth4:
	mkdir -p build/sim
	$(SIMULATE) -f tb/files.f --top vsb_top_tb --seed $(SEED) +define+VSB_QUEUE_DEPTH=4 +test=small +period_ns=0.952 | tee build/sim/small_depth4.log
	grep -q '^BENCH PASS' build/sim/small_depth4.log

# sign-off bench and mutants of both levels
bench:
	signoff run signoff/vsb_top.toml --only lock,design,bench --out build/signoff/top_bench
	signoff run signoff/vsb_tile.toml --only lock,design,bench --out build/signoff/tile_bench

# layout through placement
tile-place: build/vsb_tile/placed.odb build/vsb_tile/placed_func.rpt build/vsb_tile/placed_shift.rpt
views: build/vsb_tile/vsb_tile.lef build/vsb_tile/vsb_tile_SS.lib build/vsb_tile/vsb_tile_TT.lib build/vsb_tile/vsb_tile_FF.lib
top-place: $(TOP)/placed.odb

# equivalence of the placed tile with the RTL
equiv-tile: build/vsb_tile/placed.odb
	tools/prove.sh vsb_tile build/vsb_tile/placed.v build/equiv/vsb_tile

# constraints and taps of both levels before routing
early: build/vsb_tile/placed.odb $(TOP)/placed.def
	signoff run signoff/vsb_tile.toml --early build/vsb_tile/placed.def --out build/signoff/tile_early
	signoff run signoff/vsb_top.toml --early $(TOP)/placed.def --out build/signoff/top_early

# the project's own checks
checks: build/vsb_tile/placed.def
	python3 scripts/check_floorplan.py --level tile build/vsb_tile/placed.def

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/vsb_tile build/vsb_top build/sim build/equiv build/signoff
