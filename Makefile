SHELL := /bin/bash
THREADS ?= 4
TEST ?= workload
SEED ?= 1

.PHONY: handoff signoff record all sim data-first data-first-bad grade-handoff grade-src grade-sim grade-eco-src grade-top-src grade-eco-sim response90 response110 response90-bad queue-fill-review grade-eco-mutants late-start late-start-bad late-start-1050 eco-src top-src top-sim eco-mutants bench bench-depth4 tile-place top-place views equiv-tile early checks check-floorplan check-vt check-scan check-xprop check-selftest check-views reset-cones ci clean
all: tile-place

# content stamps
# A stamp is rewritten only when its file's content changes, so a stage is
# redone when its inputs change and not when their dates do. Every committed
# source's stamp is refreshed once, as make reads this file and before it weighs
# any rule: a stamp rule that runs on every call can be taken for a change by
# the second target that shares the stamp.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.md5,$(1))
STAMPED := $(sort $(shell find rtl constraints flow tools scripts tb model eco grade designs -type f 2>/dev/null) design.json)
STAMP_UPDATE := $(shell for f in $(STAMPED); do s=$(STAMPS)/$$f.md5; mkdir -p $$(dirname $$s); \
	md5sum $$f > $$s.$$$$; if cmp -s $$s.$$$$ $$s; then rm $$s.$$$$; else mv $$s.$$$$ $$s; fi; done)
$(STAMPS)/%.md5:
	@mkdir -p $(@D)
	@md5sum $* > $@
.PRECIOUS: $(STAMPS)/%.md5

# release 1.2: release 1.1's sources with the ECO's patches applied, built in a copy
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/bench.patch eco/rtl.patch

# release 1.5: a fix in metal on release 1.4's routed top of the 1.15 GHz grade, and the
# grade's sources with the fix's patches, built in a copy
GRADE_ECO := build/1150/eco
GRADE_ECO_SRC := $(GRADE_ECO)/src

# speed grade
# GRADE=1050 builds release 1.2 under build/. GRADE=1150 builds the 1.15 GHz grade under
# build/1150 from a copy of release 1.2's sources with the grade's bench patch.
GRADE ?= 1050
export VSB_GRADE := $(GRADE)
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_RUNS := +test=late_start
ifeq ($(GRADE),1050)
GRADE_BUILD := build
RTL_DIR := rtl
GRADE_SOURCES :=
SOURCE_PATCHES :=
TILE_PIN_SOURCE :=
TOP_PIN_SOURCE :=
SCAN_START := global_place
else
GRADE_BUILD := build/$(GRADE)
GRADE_SRC := $(GRADE_BUILD)/src
RTL_DIR := $(GRADE_SRC)/rtl
GRADE_SOURCES := $(GRADE_SRC)/design.json
SOURCE_PATCHES := $(ECO_PATCHES)
TILE_PIN_SOURCE := build/vsb_tile/pins.def
TOP_PIN_SOURCE := build/vsb_top/pins.def
# spare islands enter between global placement and scan stitching
SCAN_START := spares
endif
TILE := $(GRADE_BUILD)/vsb_tile
TOP := $(GRADE_BUILD)/vsb_top
TOP_FINAL := $(TOP)
export RTL_DIR

# release 1.6's tile of the 1.15 GHz grade, laid out again for power from release 1.4's
# global placement
POWER ?= build/1150/power
PTILE := $(POWER)/vsb_tile

# release 1.7: each grade's top synthesized and laid out again from a copy of its sources
# with the write-order and reset patches applied after the grade's own
# Write data goes out ahead of its address when the slave waits for it, and the registers
# that a reset alone keeps take their reset from copies that fall at a clock edge. The
# 1.05 GHz top sits on release 1.1's tile, and the 1.15 GHz top on release 1.6's.
GRADE_ECO_PATCHES := eco/bursts16_rtl.patch eco/bursts16_bench.patch
# The bench's axi run starts with a slave that takes an address only together with write
# data, and its fabric_reset run ends with a fabric reset while a burst's data waits for
# its address; the sign-off takes at most 12 bench runs, so no run is added. The 1.15 GHz
# grade's bench patch moves release 1.5's check of the first address after a fabric reset
# by the two edges of the reset's copy.
ORDER_RTL_PATCH := eco/reset_order_rtl.patch
ORDER_BENCH_PATCHES := eco/reset_order_bench.patch $(if $(filter 1050,$(GRADE)),,eco/reset_order_bench_1150.patch)
ORDER_PATCHES := $(ORDER_RTL_PATCH) $(ORDER_BENCH_PATCHES)
TOP_SRC := $(GRADE_BUILD)/top_src
ifeq ($(GRADE),1050)
TOP_SRC_PATCHES := $(ECO_PATCHES) $(ORDER_PATCHES)
TOP_SRC_RUNS :=
TOP_RTL_PATCHES := eco/rtl.patch $(ORDER_RTL_PATCH)
TOP_TILE := $(TILE)
HANDOFF_TILE_SDC := constraints/vsb_tile.sdc
else
TOP_SRC_PATCHES := $(ECO_PATCHES) $(GRADE_PATCHES) $(GRADE_ECO_PATCHES) $(ORDER_PATCHES)
TOP_SRC_RUNS := $(GRADE_RUNS)
TOP_RTL_PATCHES := eco/rtl.patch eco/bursts16_rtl.patch $(ORDER_RTL_PATCH)
TOP_TILE := $(PTILE)
HANDOFF_TILE_SDC := constraints/vsb_tile_power.sdc constraints/vsb_tile_1150_context.tcl
endif
export TILE_BUILD := $(TOP_TILE)

include tools/tools.mk
include tools/handoff.mk

KIT := /opt/orfs/flow/platforms/asap7

# one bench run in the project's simulator, on the 1.05 GHz grade's top sources
sim: $(TOP_SRC)/design.json
	mkdir -p build/sim
	$(SIMULATE) -f $(TOP_SRC)/tb/files.f --top vsb_top_tb --seed $(SEED) +test=$(TEST) +period_ns=0.952 | tee build/sim/$(TEST).log
	grep -q '^BENCH PASS' build/sim/$(TEST).log

# the small-primitive run with the tile's queue at its smallest depth
bench-depth4: $(TOP_SRC)/design.json
	mkdir -p build/sim
	$(SIMULATE) -f $(TOP_SRC)/tb/files.f --top vsb_top_tb --seed $(SEED) +define+VSB_QUEUE_DEPTH=4 +test=small +period_ns=0.952 | tee build/sim/small_depth4.log
	grep -q '^BENCH PASS' build/sim/small_depth4.log
	awk '$$1 == "FIGURE" && $$2 == "prims_per_kcycle" { found = 1; print "prims_per_kcycle at depth 4:", $$3, "(goal 1000)"; if ($$3 < 1000) bad = 1 } END { exit (!found || bad) }' build/sim/small_depth4.log

# sign-off bench of both levels
bench:
	signoff run signoff/vsb_top.toml --only lock,design,bench --out build/signoff/top_bench
	signoff run signoff/vsb_tile.toml --only lock,design,bench --out build/signoff/tile_bench

# layout through placement
tile-place: $(TILE)/placed.odb $(TILE)/placed_func.rpt $(TILE)/placed_shift.rpt
views: $(TILE)/vsb_tile.lef $(TILE)/vsb_tile_SS.lib $(TILE)/vsb_tile_TT.lib $(TILE)/vsb_tile_FF.lib
top-place: $(TOP)/placed.odb $(TOP)/placed_func.rpt $(TOP)/placed_shift.rpt $(TOP)/placed_mbist.rpt

# hand-off views of both levels: GDS, LEF, Liberty and SPEF by corner, netlist, SDC by mode
# Each file and the manifest name the run (RUN) and the commit that made them. The tile's
# views are those of the tile that the top holds, release 1.1's in the 1.05 GHz grade and
# release 1.6's in the 1.15 GHz grade.
RUN ?= local
BANK_LIBS := $(KIT)/lib/NLDM/fakeregfile_64x64.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib
# The 1.15 GHz grade also hands off a table of its spare cells at each level.
SPARE_TABLE = $(if $(filter 1050,$(GRADE)),,$(HANDOFF)/work/$(1)_spares.rst)
handoff: $(HANDOFF)/vsb_tile/MANIFEST.txt $(HANDOFF)/vsb_top/MANIFEST.txt
$(HANDOFF)/vsb_tile/MANIFEST.txt: $(TOP_TILE)/final.gds $(TOP_TILE)/final.v $(TOP_TILE)/final.spef $(TILE_ROUTED) $(TOP_TILE)/vsb_tile_TT.lib \
		$(TILE_MODES:%=$(HANDOFF)/work/vsb_tile_%.sdc) $(call SPARE_TABLE,vsb_tile) \
		$(call stamp,scripts/handoff_views.py scripts/handoff_readback.tcl flow/common/kit.tcl)
	python3 scripts/handoff_views.py --level vsb_tile --out $(@D) --run '$(RUN)' --gds $(TOP_TILE)/final.gds \
		--lef $(TOP_TILE)/vsb_tile.lef --liberty '$(TOP_TILE)/vsb_tile_{corner}.lib' --netlist $(TOP_TILE)/final.v \
		--spef $(TOP_TILE)/final.spef --sdc '$(HANDOFF)/work/vsb_tile_{mode}.sdc' --modes '$(TILE_MODES)' \
		$(addprefix --extra ,$(call SPARE_TABLE,vsb_tile))
$(HANDOFF)/vsb_top/MANIFEST.txt: $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.v $(TOP_FINAL)/final.spef $(TOP_FINAL)/vsb_top.lef \
		$(TOP_FINAL)/vsb_top_SS.lib $(TOP_FINAL)/vsb_top_TT.lib $(TOP_FINAL)/vsb_top_FF.lib $(TILE_ROUTED) \
		$(TOP_MODES:%=$(HANDOFF)/work/vsb_top_%.sdc) $(call SPARE_TABLE,vsb_top) \
		$(call stamp,scripts/handoff_views.py scripts/handoff_readback.tcl flow/common/kit.tcl)
	python3 scripts/handoff_views.py --level vsb_top --out $(@D) --run '$(RUN)' --gds $(TOP_FINAL)/final.gds \
		--lef $(TOP_FINAL)/vsb_top.lef --liberty '$(TOP_FINAL)/vsb_top_{corner}.lib' --netlist $(TOP_FINAL)/final.v \
		--spef $(TOP_FINAL)/final.spef --sdc '$(HANDOFF)/work/vsb_top_{mode}.sdc' --modes '$(TOP_MODES)' \
		--libraries '$(TOP_TILE)/vsb_tile_{corner}.lib $(BANK_LIBS)' $(addprefix --extra ,$(call SPARE_TABLE,vsb_top))
$(HANDOFF)/work/vsb_tile_spares.rst: $(TOP_TILE)/final.def $(call stamp,scripts/spare_table.py)
	mkdir -p $(@D)
	python3 scripts/spare_table.py $(TOP_TILE)/final.def $(TILE)/spares.txt --out $@
$(HANDOFF)/work/vsb_top_spares.rst: $(TOP_FINAL)/final.def $(call stamp,scripts/spare_table.py scripts/check_floorplan.py)
	mkdir -p $(@D)
	python3 scripts/spare_table.py $(TOP_FINAL)/final.def $(TOP)/spares.txt --out $@

# the top's LEF and Liberty against its routed layout and timing, once a release, and the tile's
VIEWS_CHECK = python3 scripts/check_views.py --corners 'SS TT FF' --tolerance 5 --sta "$(CHECK_TIMER)"
# Each grade's check writes a folder of its own, so that both can run at once.
VIEWS_OUT := build/checks$(if $(filter 1050,$(GRADE)),,/$(GRADE))
check-views: $(HANDOFF)/vsb_tile/MANIFEST.txt $(HANDOFF)/vsb_top/MANIFEST.txt
	mkdir -p $(VIEWS_OUT)
	set -o pipefail; $(VIEWS_CHECK) --level vsb_tile --lef $(HANDOFF)/vsb_tile/vsb_tile.lef --def $(TOP_TILE)/final.def \
		--liberty '$(HANDOFF)/vsb_tile/vsb_tile_{corner}.lib' --netlist $(TOP_TILE)/final.v --spef $(TOP_TILE)/final.spef \
		--sdc constraints/vsb_tile_views.sdc --arc input:bcast_valid:core_clk --arc output:batch_done:core_clk \
		--build $(VIEWS_OUT)/views_tile | tee $(VIEWS_OUT)/views_tile.log
	set -o pipefail; $(VIEWS_CHECK) --level vsb_top --lef $(HANDOFF)/vsb_top/vsb_top.lef --def $(TOP_FINAL)/final.def \
		--liberty '$(HANDOFF)/vsb_top/vsb_top_{corner}.lib' --netlist $(TOP_FINAL)/final.v --spef $(TOP_FINAL)/final.spef \
		--sdc constraints/vsb_top_views.sdc --libraries '$(TOP_TILE)/vsb_tile_{corner}.lib $(BANK_LIBS)' \
		--arc input:prim_valid:core_clk --arc output:prim_ready:core_clk \
		--arc input:axi_awready:fabric_clk --arc output:axi_awvalid:fabric_clk \
		--build $(VIEWS_OUT)/views_top | tee $(VIEWS_OUT)/views_top.log
	$(if $(call SPARE_TABLE,vsb_tile),set -o pipefail; python3 scripts/spare_table.py $(TOP_TILE)/final.def $(TILE)/spares.txt \
		--check $(HANDOFF)/vsb_tile/vsb_tile_spares.rst | tee $(VIEWS_OUT)/spares_tile.log)
	$(if $(call SPARE_TABLE,vsb_top),set -o pipefail; python3 scripts/spare_table.py $(TOP_FINAL)/final.def $(TOP)/spares.txt \
		--check $(HANDOFF)/vsb_top/vsb_top_spares.rst | tee $(VIEWS_OUT)/spares_top.log)

# equivalence of the placed tile with the RTL
equiv-tile: $(TILE)/placed_proof.log

# constraints and taps before routing
early: $(TILE)/placed.odb $(TOP)/synth.v
	signoff run signoff/vsb_tile.toml --early $(TILE)/placed.def --out build/signoff/tile_early
	signoff run signoff/vsb_top.toml --early $(TOP)/synth.v --out build/signoff/top_early

# the project's own checks on what is built
checks: check-floorplan check-vt check-scan check-xprop reset-cones
FLOORPLAN_ARGS := $(if $(filter 1150,$(GRADE)),--spares $(TILE)/spares.txt)
check-floorplan: $(TILE)/placed.odb
	python3 scripts/check_floorplan.py vsb_tile $(TILE)/placed.def $(FLOORPLAN_ARGS)
check-vt: $(TILE)/placed.odb
	python3 scripts/vt_share.py vsb_tile=$(TILE)/placed.def
check-scan: $(TILE)/placed.odb $(CELL_MODELS)
	$(CHECK_SIMULATE) python3 scripts/scan_shift.py --level vsb_tile --def $(TILE)/placed.def --cell-models $(CELL_MODELS)
check-xprop:
	$(CHECK_SIMULATE) python3 scripts/xprop_check.py

# the reset check on the synthesized top, and on the release before the reset patch, whose
# CDC FIFO must fail it
RESET_BEFORE := $(if $(filter 1050,$(GRADE)),$(ECO)/synth.v,$(GRADE_ECO)/synth.v)
RESET_OUT := build/checks$(if $(filter 1050,$(GRADE)),,/$(GRADE))
reset-cones: $(TOP)/synth.v $(RESET_BEFORE) $(TILE_VIEWS)
	mkdir -p $(RESET_OUT)
	python3 scripts/check_reset_cones.py $(TOP)/synth.v --macro-lib $(TOP_TILE)/vsb_tile_SS.lib --label synth
	! python3 scripts/check_reset_cones.py $(RESET_BEFORE) --macro-lib $(TOP_TILE)/vsb_tile_SS.lib --label before \
		> $(RESET_OUT)/reset_cones_before.log 2>&1
	grep -q 'FAIL check_reset_cones before R3' $(RESET_OUT)/reset_cones_before.log

# each own check fails on its bad input with the failure it names
check-selftest: $(CELL_MODELS)
	mkdir -p build/checks
	! python3 scripts/check_floorplan.py vsb_top tests/cases/floorplan_bad/vsb_top.def --lef tests/cases/floorplan_bad/vsb_tile.lef > build/checks/floorplan_bad.log 2>&1
	grep -q '^FAIL' build/checks/floorplan_bad.log
	! python3 scripts/check_floorplan.py vsb_top tests/cases/floorplan_bad/vsb_top.def --lef tests/cases/floorplan_bad/vsb_tile.lef --same-blocks tests/cases/floorplan_moved/reference.def > build/checks/floorplan_moved.log 2>&1
	grep -q "FAIL  same blocks: 10 tiles and banks against 10 in tests/cases/floorplan_moved/reference.def, differing \['g_tile" build/checks/floorplan_moved.log
	python3 scripts/check_floorplan.py vsb_tile tests/cases/floorplan_spares/good.def --spares tests/cases/floorplan_spares/spares.txt > build/checks/spares_good.log 2>&1
	! python3 scripts/check_floorplan.py vsb_tile tests/cases/floorplan_spares/moved_island.def --spares tests/cases/floorplan_spares/spares.txt > build/checks/spares_moved.log 2>&1
	grep -q "FAIL  spare places: worst distance 19.9 um (spare_05) of 8 islands placed, limit 5.0 um; farther \['spare_05 19.9 um'\]" build/checks/spares_moved.log
	! python3 scripts/check_floorplan.py vsb_tile tests/cases/floorplan_spares/floating_input.def --spares tests/cases/floorplan_spares/spares.txt > build/checks/spares_floating.log 2>&1
	grep -q "FAIL  spare ties: 192 gate inputs and flop D pins on their island's tie; floating \['spare_02_nand2_1 B'\]" build/checks/spares_floating.log
	python3 scripts/check_floorplan.py vsb_tile tests/cases/floorplan_spares/fix.def --spares tests/cases/floorplan_spares/spares.txt --spares-used tests/cases/floorplan_spares/used.txt > build/checks/spares_fix.log 2>&1
	! python3 scripts/check_floorplan.py vsb_tile tests/cases/floorplan_spares/unlisted_output.def --spares tests/cases/floorplan_spares/spares.txt --spares-used tests/cases/floorplan_spares/used.txt > build/checks/spares_unlisted.log 2>&1
	grep -q "FAIL  spare outputs: 78 gates that tests/cases/floorplan_spares/used.txt leaves unused, outputs connected \['spare_06_nor2_1 Y on fix_stray'\]" build/checks/spares_unlisted.log
	! python3 scripts/check_floorplan.py vsb_tile tests/cases/floorplan_spares/fix.def --spares tests/cases/floorplan_spares/spares.txt --spares-used tests/cases/floorplan_spares/used_not_spare.txt > build/checks/spares_not_spare.log 2>&1
	grep -q "FAIL  spare use: 3 spare cells used as tests/cases/floorplan_spares/used_not_spare.txt lists, 109 unused; faults \['input1 is not a spare cell'\]" build/checks/spares_not_spare.log
	! python3 scripts/check_floorplan.py vsb_tile tests/cases/floorplan_spares/fix.def --spares tests/cases/floorplan_spares/spares.txt --spares-used tests/cases/floorplan_spares/used_twice.txt > build/checks/spares_twice.log 2>&1
	grep -q "FAIL  spare use: 3 spare cells used as tests/cases/floorplan_spares/used_twice.txt lists, 109 unused; faults \['line 5 repeats spare_06_inv_0'\]" build/checks/spares_twice.log
	! python3 scripts/check_floorplan.py vsb_tile tests/cases/floorplan_spares/fix.def --spares tests/cases/floorplan_spares/spares.txt --spares-used tests/cases/floorplan_spares/used_idle.txt > build/checks/spares_idle.log 2>&1
	grep -q "FAIL  spare use: 4 spare cells used as tests/cases/floorplan_spares/used_idle.txt lists, 108 unused; faults \['spare_06_inv_1 output open'\]" build/checks/spares_idle.log
	python3 scripts/spare_table.py tests/cases/floorplan_spares/good.def tests/cases/floorplan_spares/spares.txt --check tests/cases/spare_table/good.rst > build/checks/spare_table_good.log 2>&1
	! python3 scripts/spare_table.py tests/cases/floorplan_spares/good.def tests/cases/floorplan_spares/spares.txt --check tests/cases/spare_table/moved_row.rst > build/checks/spare_table_bad.log 2>&1
	grep -q 'FAIL spare_table tests/cases/spare_table/moved_row.rst against tests/cases/floorplan_spares/good.def: spare_04_xor2_0 x 9.612 in the table, 9.396 in the layout' build/checks/spare_table_bad.log
	python3 scripts/spare_table.py tests/cases/floorplan_spares/fix.def tests/cases/floorplan_spares/spares.txt --used tests/cases/floorplan_spares/used.txt --check tests/cases/spare_table/used.rst > build/checks/spare_table_used.log 2>&1
	! python3 scripts/spare_table.py tests/cases/floorplan_spares/fix.def tests/cases/floorplan_spares/spares.txt --used tests/cases/floorplan_spares/used.txt --check tests/cases/spare_table/unmarked_row.rst > build/checks/spare_table_unmarked.log 2>&1
	grep -q 'FAIL spare_table tests/cases/spare_table/unmarked_row.rst against tests/cases/floorplan_spares/fix.def: spare_06_inv_0 use - in the table, next state of the toggle bit in the used list' build/checks/spare_table_unmarked.log
	cp tests/cases/strip_spares/spare_in_use.v build/checks/spare_in_use.v
	! python3 scripts/strip_spares.py build/checks/spare_in_use.v > build/checks/strip_spares_bad.log 2>&1
	grep -q 'strip_spares: FAIL build/checks/spare_in_use.v: spare spare_00_nand2_0 Y reaches data_reg D' build/checks/strip_spares_bad.log
	cp tests/cases/strip_spares/scan_buffer_in_use.v build/checks/scan_buffer_in_use.v
	! python3 scripts/strip_spares.py build/checks/scan_buffer_in_use.v > build/checks/strip_spares_buffer.log 2>&1
	grep -q 'strip_spares: FAIL build/checks/scan_buffer_in_use.v: spare spare_00_sdfh_0 QN reaches data_reg D' build/checks/strip_spares_buffer.log
	cp tests/cases/strip_spares/spare_fix.v build/checks/spare_fix.v
	python3 scripts/strip_spares.py build/checks/spare_fix.v --used tests/cases/strip_spares/spares_used.txt > build/checks/strip_spares_fix.log 2>&1
	grep -q 'strip_spares: 3 spare cells taken off build/checks/spare_fix.v and 4 kept, 3 listed' build/checks/strip_spares_fix.log
	cp tests/cases/strip_spares/spare_fix.v build/checks/spare_fix_unlisted.v
	! python3 scripts/strip_spares.py build/checks/spare_fix_unlisted.v --used tests/cases/strip_spares/spares_used_short.txt > build/checks/strip_spares_unlisted.log 2>&1
	grep -q 'strip_spares: FAIL build/checks/spare_fix_unlisted.v: spare spare_00_nand2_0 Y reaches spare_00_inv_0 A' build/checks/strip_spares_unlisted.log
	cp tests/cases/strip_spares/spare_fix.v build/checks/spare_fix_not_spare.v
	! python3 scripts/strip_spares.py build/checks/spare_fix_not_spare.v --used tests/cases/strip_spares/spares_used_not_spare.txt > build/checks/strip_spares_not_spare.log 2>&1
	grep -q 'strip_spares: FAIL build/checks/spare_fix_not_spare.v: tests/cases/strip_spares/spares_used_not_spare.txt: scan_en_buffer is not a spare cell' build/checks/strip_spares_not_spare.log
	python3 scripts/check_reset_cones.py tests/cases/reset_cones/pass.v --label pass > build/checks/reset_cones_pass.log 2>&1
	for case in r1_core_reset_on_fabric:R1 r2_fabric_reset_on_core:R2 r3_gated_commit:R3 r4_axi_register:R4 missing_kept:R3 \
			divided_clock:netlist unknown_cell:netlist; do \
		name=$${case%%:*}; rule=$${case#*:}; \
		! python3 scripts/check_reset_cones.py tests/cases/reset_cones/$$name.v --label $$name > build/checks/reset_cones_$$name.log 2>&1 \
			&& grep -q "^FAIL check_reset_cones $$name $$rule" build/checks/reset_cones_$$name.log || exit 1; \
	done
	! python3 scripts/vt_share.py slvt_heavy=tests/cases/vt_share/slvt_heavy.v > build/checks/vt_bad.log 2>&1
	grep -q 'FAIL vt_share slvt_heavy: SLVT 57.1%' build/checks/vt_bad.log
	! $(CHECK_SIMULATE) python3 scripts/scan_shift.py --level vsb_tile --netlist tests/cases/scan_shift/broken_link.v --cell-models $(CELL_MODELS) --label broken_link > build/checks/scan_bad.log 2>&1
	grep -q 'FAIL scan_shift broken_link link scan_in\[5\]' build/checks/scan_bad.log
	! $(CHECK_SIMULATE) python3 scripts/xprop_check.py --netlist tests/cases/xprop_check/unreset_ready.v --cell-models $(CELL_MODELS) --label unreset_ready > build/checks/xprop_bad.log 2>&1
	grep -q 'FAIL xprop unreset_ready func prim_ready' build/checks/xprop_bad.log
	! python3 scripts/flat_timing.py --top-netlist tests/cases/flat_timing/top.v --tile-netlist tests/cases/flat_timing/tile.v --top-spef tests/cases/flat_timing/top_late_tile_clock.spef --tile-spef tests/cases/flat_timing/tile.spef --sdc tests/cases/flat_timing/clocks.sdc --sta "$(CHECK_TIMER)" --build build/checks/flat_bad > build/checks/flat_bad.log 2>&1
	grep -q 'FAIL flat_timing func SS hold' build/checks/flat_bad.log
	! python3 scripts/power_breakdown.py tests/cases/power_breakdown/broken_line --label broken_line > build/checks/power_broken.log 2>&1
	grep -q 'FAIL power_breakdown broken_line: cannot run: tests/cases/power_breakdown/broken_line/power/instances.tsv:3' build/checks/power_broken.log
	! python3 scripts/power_breakdown.py tests/cases/power_breakdown/short_total --label short_total > build/checks/power_short.log 2>&1
	grep -q 'FAIL power_breakdown short_total: groups add up to 1.780 mW against 2.180 mW reported' build/checks/power_short.log
	! python3 scripts/grid_tables.py --tile-def tests/cases/grid_tables/tile.def --tile-lef tests/cases/grid_tables/vsb_tile.lef --top-def tests/cases/grid_tables/vsb_top.def --run "a test case" --out build/checks/grid_tables_case.rst > build/checks/grid_bad.log 2>&1
	grep -q 'FAIL grid_tables g_tile\[4\].u_tile (MX): VSS stripe' build/checks/grid_bad.log
	! env TOP_NETLIST=tests/cases/flat_timing/top.v TILE_NETLIST=tests/cases/flat_timing/tile.v TOP_SPEF=tests/cases/flat_timing/top_late_tile_clock.spef TILE_SPEF=tests/cases/flat_timing/tile.spef SDC=tests/cases/flat_timing/clocks.sdc REPORT=build/checks/clock_tree_bad.txt $(CHECK_TIMER) scripts/clock_tree.tcl > build/checks/clock_tree_bad.log 2>&1
	grep -q 'FAIL clock_tree skew: 876.6 ps' build/checks/clock_tree_bad.log
	! python3 scripts/ir_map.py tile tests/cases/ir_map --run "a test case" --out build/checks/ir_map_case > build/checks/ir_bad.log 2>&1
	grep -q 'FAIL ir_map tile: cannot run: tests/cases/ir_map/ir/VDD.voltage.csv:4' build/checks/ir_bad.log
	! python3 scripts/ir_map.py top tests/cases/ir_map/top --tile-run tests/cases/ir_map/tile_without_vss --run "a test case" --out build/checks/ir_map_top_case > build/checks/ir_top_bad.log 2>&1
	grep -q 'FAIL ir_map top: cannot run: tests/cases/ir_map/tile_without_vss/ir/VSS.voltage.csv: missing' build/checks/ir_top_bad.log
	! python3 scripts/check_views.py --level vsb_tile --label moved_pin --lef tests/cases/views_check/tile_moved_pin.lef --def tests/cases/views_check/tile.def --liberty tests/cases/views_check/tile_early_setup.lib --corners SS --netlist tests/cases/flat_timing/tile.v --spef tests/cases/flat_timing/tile.spef --sdc tests/cases/flat_timing/clocks.sdc --mode func --arc input:data_in:core_clk --arc output:data_out:core_clk --sta "$(CHECK_TIMER)" --build build/checks/views_bad > build/checks/views_bad.log 2>&1
	grep -q 'FAIL views_check moved_pin pin sides: 1 of 3 pins differ from the routed DEF: data_out (east, routed north)' build/checks/views_bad.log
	grep -q 'FAIL views_check moved_pin SS input data_in setup: routed -55.1 ps (at r0), Liberty -155.1 ps' build/checks/views_bad.log

ci:
	bash scripts/ci.sh

# the copy of the sources that the top is synthesized from and that its sign-off reads
# Synthesis waits on the RTL patches only, so that a change of the bench patch does not
# lay the top out again.
top-src: $(TOP_SRC)/design.json
$(TOP_SRC)/design.json: $(call stamp,design.json designs/vsb_tile.json $(SDC_COMMON) scripts/grade_sources.py $(TOP_SRC_PATCHES) $(wildcard rtl/*.sv) $(shell find tb model -type f))
	python3 scripts/grade_sources.py --grade $(GRADE) --out $(TOP_SRC) $(TOP_SRC_PATCHES:%=--patch %) $(TOP_SRC_RUNS:%=--run %)
$(TOP)/synth.v: RTL_DIR := $(TOP_SRC)/rtl
$(TOP)/synth.v: $(call stamp,$(TOP_RTL_PATCHES)) | $(TOP_SRC)/design.json

# the slave that takes an address only together with write data, and a fabric and a core
# reset alone with a burst's data ahead of its address, on the top sources, and the same
# runs on the sources without the RTL patch, where the first must fail
DATA_FIRST_BAD := $(GRADE_BUILD)/top_src_bench_only
DATA_FIRST_PERIOD = $(if $(filter 1050,$(GRADE)),0.952,$(GRADE_PERIOD_NS))
data-first: $(TOP_SRC)/design.json
	mkdir -p build/sim
	for run in data_first data_first_reset; do \
		$(SIMULATE) -f $(TOP_SRC)/tb/files.f --top vsb_top_tb --seed $(SEED) +test=$$run +period_ns=$(DATA_FIRST_PERIOD) \
			> build/sim/grade$(GRADE)_$$run.log 2>&1; \
		grep -q '^BENCH PASS' build/sim/grade$(GRADE)_$$run.log || exit 1; \
	done
$(DATA_FIRST_BAD)/design.json: $(call stamp,design.json designs/vsb_tile.json $(SDC_COMMON) scripts/grade_sources.py $(TOP_SRC_PATCHES) $(wildcard rtl/*.sv) $(shell find tb model -type f))
	python3 scripts/grade_sources.py --grade $(GRADE) --out $(DATA_FIRST_BAD) $(patsubst %,--patch %,$(filter-out $(ORDER_RTL_PATCH),$(TOP_SRC_PATCHES)))
data-first-bad: $(DATA_FIRST_BAD)/design.json
	mkdir -p build/sim
	$(SIMULATE) -f $(DATA_FIRST_BAD)/tb/files.f --top vsb_top_tb --seed $(SEED) +test=data_first +period_ns=$(DATA_FIRST_PERIOD) \
		> build/sim/grade$(GRADE)_data_first_bad.log 2>&1 || true
	! grep -q '^BENCH PASS' build/sim/grade$(GRADE)_data_first_bad.log
	grep -q 'BENCH FAIL: data_first: record not written in 100 fabric cycles: awvalid 1 wvalid 0' build/sim/grade$(GRADE)_data_first_bad.log

# every level of both grades from the RTL to GDS, then the sign-off command and the own checks
# The 1.15 GHz grade copies its pins from the 1.05 GHz grade's layouts, and with -j2 the
# two grades build side by side.
signoff: handoff grade-handoff $(CELL_MODELS) $(ECO)/synth.v
	CHECK_SIMULATE="$(subst ',,$(CHECK_SIMULATE))" CHECK_TIMER="$(CHECK_TIMER)" CELL_MODELS=$(CELL_MODELS) bash scripts/signoff.sh

# The sign-off command's record, runs/signoff.csv: the main figures of every configuration,
# which make signoff's release runs compare with. A release run may not write it, so after a
# change that moves the figures this writes it on the built layouts, one configuration at a
# time and each level's tile before its top, whose run reads the tile's report; commit the file.
RECORD_CONFIGS := vsb_tile vsb_top vsb_tile_1150_power vsb_top_1150
record: handoff grade-handoff $(ECO)/synth.v
	set -e; for name in $(RECORD_CONFIGS); do \
		signoff run signoff/$$name.toml --record --out build/signoff/$$name 2>&1 | tee build/signoff_record_$$name.log; \
		tail -n 1 build/signoff_record_$$name.log | grep -q '^SIGNOFF PASS'; \
	done

# the patched copy
# The design file and the simulator's file list are rewritten to name the copy.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(call stamp,design.json $(ECO_PATCHES) $(wildcard rtl/*.sv) $(shell find tb model -type f))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	sed -i -E 's#^(rtl|tb|model)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/files.f

# hand-off views of the 1.15 GHz grade, release 1.4's tile views, which the pin comparison
# reads, and the netlist of release 1.5's sources, which the reset check must fail on
# All come from one call, so that no two calls build the grade's layouts side by side.
grade-handoff: $(TILE)/pins.odb $(TOP)/pins.odb
	$(MAKE) --no-print-directory GRADE=1150 handoff views $(GRADE_ECO)/synth.v

# the speed grade's copy of release 1.2's sources, with its added bench run
grade-src: $(GRADE_SOURCES)
ifneq ($(GRADE),1050)
$(GRADE_SRC)/design.json: $(call stamp,design.json designs/vsb_tile.json $(SDC_COMMON) scripts/grade_sources.py $(ECO_PATCHES) $(GRADE_PATCHES) $(wildcard rtl/*.sv) $(shell find tb model -type f))
	python3 scripts/grade_sources.py --grade $(GRADE) --out $(GRADE_SRC) $(ECO_PATCHES:%=--patch %) $(GRADE_PATCHES:%=--patch %) $(GRADE_RUNS:%=--run %)
endif

# release 1.5: the 1.15 GHz grade's sources with the fix's patches (16 bursts waiting for
# responses), applied after the grade's own, in a copy
grade-eco-src: $(GRADE_ECO_SRC)/design.json
$(GRADE_ECO_SRC)/design.json: $(call stamp,design.json designs/vsb_tile.json $(SDC_COMMON) scripts/grade_sources.py $(ECO_PATCHES) $(GRADE_PATCHES) $(GRADE_ECO_PATCHES) $(wildcard rtl/*.sv) $(shell find tb model -type f))
	python3 scripts/grade_sources.py --grade 1150 --out $(GRADE_ECO_SRC) $(ECO_PATCHES:%=--patch %) $(GRADE_PATCHES:%=--patch %) $(GRADE_ECO_PATCHES:%=--patch %) $(GRADE_RUNS:%=--run %)

# bench runs of the 1.15 GHz grade's top sources at the grade's core period
# grade-eco-sim runs one. response90 is the late_start run with every response 90 fabric cycles
# after its burst's last beat, the bound that 16 bursts waiting for responses hold, and
# response110 the same run past it, which must give fewer than 950 primitives per 1000 cycles.
GRADE_ECO_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_periods" { gsub(/[{}]/, ""); for (i = 3; i < NF; i += 2) if ($$i == "1150") print $$(i + 1) / 1000 }' constraints/vsb_grade.tcl)
GRADE_TOP_SRC := build/1150/top_src
grade-top-src:
	$(MAKE) --no-print-directory GRADE=1150 top-src
grade-eco-sim: grade-top-src
	mkdir -p build/sim
	$(SIMULATE) -f $(GRADE_TOP_SRC)/tb/files.f --top vsb_top_tb --seed $(SEED) +test=$(TEST) $(PLUSARGS) +period_ns=$(GRADE_ECO_PERIOD_NS) | tee build/sim/grade1150_eco_$(TEST).log
	grep -q '^BENCH PASS' build/sim/grade1150_eco_$(TEST).log
response90:
	$(MAKE) --no-print-directory grade-eco-sim TEST=late_start PLUSARGS=+response_delay=90
response110:
	$(MAKE) --no-print-directory grade-eco-sim TEST=late_start PLUSARGS='+response_delay=110 +past_bound'
	awk '$$1 == "FIGURE" && $$2 == "prims_per_kcycle_response110" { found = 1; print "prims_per_kcycle_response110:", $$3, "(must be below 950)"; if ($$3 >= 950) bad = 1 } END { exit (!found || bad) }' build/sim/grade1150_eco_late_start.log

# the bad input of release 1.5's bench: its patch on release 1.4's sources of the grade,
# whose master holds 8 bursts, where the 90-cycle run must fail on both its checks
GRADE_ECO_BENCH_ONLY := build/1150/eco_bench_only/src
$(GRADE_ECO_BENCH_ONLY)/design.json: $(call stamp,design.json designs/vsb_tile.json $(SDC_COMMON) scripts/grade_sources.py $(ECO_PATCHES) $(GRADE_PATCHES) eco/bursts16_bench.patch $(wildcard rtl/*.sv) $(shell find tb model -type f))
	python3 scripts/grade_sources.py --grade 1150 --out $(GRADE_ECO_BENCH_ONLY) $(ECO_PATCHES:%=--patch %) $(GRADE_PATCHES:%=--patch %) --patch eco/bursts16_bench.patch $(GRADE_RUNS:%=--run %)
response90-bad: $(GRADE_ECO_BENCH_ONLY)/design.json
	mkdir -p build/sim
	$(SIMULATE) -f $(GRADE_ECO_BENCH_ONLY)/tb/files.f --top vsb_top_tb --seed $(SEED) +test=late_start +response_delay=90 +period_ns=$(GRADE_ECO_PERIOD_NS) > build/sim/grade1150_eco_bad_late_start.log 2>&1 || true
	! grep -q '^BENCH PASS' build/sim/grade1150_eco_bad_late_start.log
	grep -q "BENCH FAIL: late_start: .* primitives per 1000 cycles with responses 90 cycles late, fewer than 950" build/sim/grade1150_eco_bad_late_start.log
	grep -q "BENCH FAIL: late_start: at most 8 bursts waited for a response with responses 90 cycles late, not 16" build/sim/grade1150_eco_bad_late_start.log

# the review's records for the queue fill, which reach 7 bursts and fail the fill's check
queue-fill-review: grade-top-src
	mkdir -p build/sim
	$(SIMULATE) -f $(GRADE_TOP_SRC)/tb/files.f --top vsb_top_tb --seed $(SEED) +test=axi +fill_review +period_ns=$(GRADE_ECO_PERIOD_NS) > build/sim/grade1150_eco_fill_review.log 2>&1 || true
	! grep -q '^BENCH PASS' build/sim/grade1150_eco_fill_review.log
	grep -q "BENCH FAIL: axi: with W stalled, at most 7 bursts accepted without their last beat and 7 at the end, not 8" build/sim/grade1150_eco_fill_review.log

# mutants of release 1.5's changed lines in the AXI master, each against every bench run of
# the grade's top sources
grade-eco-mutants: grade-top-src
	$(CHECK_SIMULATE) python3 scripts/grade_eco_mutants.py --source $(GRADE_TOP_SRC) --build build/1150/mutants --jobs 4

# bench runs of the grade's sources
# grade-sim runs one at the grade's core period. late-start is the grade's added run at
# the response bound that the grade states, late-start-bad the same run with responses
# past it, which must fail, and late-start-1050 the run at the 1.05 GHz grade's period
# and bound.
GRADE_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_periods" { gsub(/[{}]/, ""); for (i = 3; i < NF; i += 2) if ($$i == "$(GRADE)") print $$(i + 1) / 1000 }' constraints/vsb_grade.tcl)
grade-sim: $(GRADE_SOURCES)
	mkdir -p build/sim
	$(SIMULATE) -f $(GRADE_SRC)/tb/files.f --top vsb_top_tb --seed $(SEED) +test=$(TEST) $(PLUSARGS) +period_ns=$(GRADE_PERIOD_NS) | tee build/sim/grade$(GRADE)_$(TEST).log
	grep -q '^BENCH PASS' build/sim/grade$(GRADE)_$(TEST).log
late-start:
	$(MAKE) --no-print-directory GRADE=1150 grade-sim TEST=late_start PLUSARGS=+response_delay=44
late-start-bad:
	! $(MAKE) --no-print-directory GRADE=1150 grade-sim TEST=late_start PLUSARGS=+response_delay=50
	grep -q "BENCH FAIL: late_start: .* responses 50 cycles late, fewer than 950" build/sim/grade1150_late_start.log
late-start-1050:
	$(MAKE) --no-print-directory GRADE=1150 grade-sim TEST=late_start PLUSARGS=+response_delay=50 GRADE_PERIOD_NS=0.952

# one bench run of the 1.05 GHz grade's top sources
top-sim: $(TOP_SRC)/design.json
	mkdir -p build/sim
	$(SIMULATE) -f $(TOP_SRC)/tb/files.f --top vsb_top_tb --seed $(SEED) +test=$(TEST) +period_ns=0.952 | tee build/sim/top_$(TEST).log
	grep -q '^BENCH PASS' build/sim/top_$(TEST).log

# mutants of release 1.2's burst end, each against every bench run of the top sources
eco-mutants: $(TOP_SRC)/design.json
	$(CHECK_SIMULATE) python3 scripts/eco_mutants.py --source $(TOP_SRC) --build build/mutants

clean:
	rm -rf $(ECO) $(TILE) $(TOP) build/sim build/equiv build/signoff build/checks $(STAMPS)

# release 1.6: the 1.15 GHz grade's tile laid out again for power from release 1.4's global
# placement, with spare islands and chains
# The tile is constrained at each pin from release 1.5's flat timing (the context file,
# generated by scripts/tile_context.py).
PTILE_SDC ?= constraints/vsb_tile_power.sdc
PTILE_CONTEXT := constraints/vsb_tile_1150_context.tcl
PTILE_LAYOUT = BUILD=$(PTILE) TILE_SDC=$(PTILE_SDC) THREADS=$(THREADS) $(LAYOUT)
PTILE_COMMON := $(SDC_COMMON) flow/common/kit.tcl tools/layout_hooks.tcl flow/common/stage.tcl flow/common/reports.tcl \
	flow/tile/settings.tcl flow/tile/corners.tcl $(PTILE_SDC) $(PTILE_CONTEXT)
.PHONY: power-tile power-place power-cts power-pins-bad power-proof
ifeq ($(GRADE),1150)
power-place: $(PTILE)/placed.odb
power-cts: $(PTILE)/cts.odb
power-tile: $(PTILE)/final.def $(PTILE)/vsb_tile.lef $(PTILE)/vsb_tile_TT.lib $(PTILE)/vsb_tile_FF.lib

$(PTILE)/placed.odb: $(TILE)/scan_stitch.odb $(TILE)/placed.odb $(call stamp,flow/tile_power/place_repair.tcl flow/tile_power/port_cells.tcl flow/tile/setup.tcl flow/common/scan.tcl $(PTILE_COMMON))
	mkdir -p $(@D)
	START=$(TILE)/scan_stitch.odb PORT_PLACED=$(TILE)/placed.def $(PTILE_LAYOUT) flow/tile_power/place_repair.tcl > $(PTILE)/place_repair.log 2>&1
$(PTILE)/cts.odb: $(PTILE)/placed.odb $(TILE)/final.def $(call stamp,flow/tile_power/cts.tcl flow/tile_power/roots.tcl flow/tile_power/spare_clocks.tcl flow/tile_power/port_cells.tcl tools/tree_hooks.tcl $(PTILE_COMMON))
	ROOT_SOURCE=$(TILE)/final.def PORT_SOURCE=$(TILE)/final.def $(PTILE_LAYOUT) flow/tile_power/cts.tcl > $(PTILE)/cts.log 2>&1
$(PTILE)/route.odb: $(PTILE)/cts.odb $(call stamp,flow/tile_power/route.tcl $(PTILE_COMMON))
	$(PTILE_LAYOUT) flow/tile_power/route.tcl > $(PTILE)/route.log 2>&1
$(PTILE)/eco.odb: $(PTILE)/route.odb $(call stamp,flow/tile_power/eco.tcl $(PTILE_COMMON))
	$(PTILE_LAYOUT) flow/tile_power/eco.tcl > $(PTILE)/eco.log 2>&1
$(PTILE)/vt_swap.odb: $(PTILE)/eco.odb $(call stamp,flow/tile/vt_swap.tcl $(PTILE_COMMON))
	$(PTILE_LAYOUT) flow/tile/vt_swap.tcl > $(PTILE)/vt_swap.log 2>&1
$(PTILE)/final.odb $(PTILE)/final.def $(PTILE)/final.gds $(PTILE)/final.v $(PTILE)/final.spef &: $(PTILE)/vt_swap.odb $(call stamp,flow/tile_power/finish.tcl flow/common/stream.py $(PTILE_COMMON))
	$(PTILE_LAYOUT) flow/tile_power/finish.tcl > $(PTILE)/finish.log 2>&1

# timing views, one corner a session, from the same constraints as release 1.4's
$(PTILE)/vsb_tile.lef $(PTILE)/vsb_tile_SS.lib &: $(PTILE)/final.odb $(call stamp,flow/tile/abstract.tcl constraints/vsb_tile_views.sdc constraints/vsb_tile.sdc $(SDC_COMMON))
	STAGE=final CORNER=SS BUILD=$(PTILE) THREADS=$(THREADS) $(LAYOUT) flow/tile/abstract.tcl > $(PTILE)/abstract_SS.log 2>&1
$(PTILE)/vsb_tile_%.lib: $(PTILE)/final.odb $(call stamp,flow/tile/abstract.tcl constraints/vsb_tile_views.sdc constraints/vsb_tile.sdc $(SDC_COMMON))
	STAGE=final CORNER=$* BUILD=$(PTILE) THREADS=$(THREADS) $(LAYOUT) flow/tile/abstract.tcl > $(PTILE)/abstract_$*.log 2>&1
endif

ifeq ($(GRADE),1150)
# the pin comparison on bad inputs made from release 1.4's views, each of which must fail:
# the clock pin's load raised, a pin moved, a port cell upsized
PINS_OLD = --old-lef $(TILE)/vsb_tile.lef --old-liberty '$(TILE)/vsb_tile_{corner}.lib' --old-def $(TILE)/final.def
PINS_BAD := build/checks/tile_pins_bad
power-pins-bad: $(TILE)/vsb_tile.lef $(TILE)/vsb_tile_TT.lib $(TILE)/vsb_tile_FF.lib $(TILE)/final.def
	rm -rf $(PINS_BAD)
	for kind in cap pin cell; do python3 scripts/check_tile_pins.py $(PINS_OLD) --bad-input $$kind $(PINS_BAD)/$$kind; done
	! python3 scripts/check_tile_pins.py $(PINS_OLD) --new-lef $(TILE)/vsb_tile.lef --new-liberty '$(PINS_BAD)/cap/vsb_tile_{corner}.lib' \
		--new-def $(TILE)/final.def > $(PINS_BAD)/cap.log 2>&1
	grep -F 'FAIL check_tile_pins SS liberty capacitance: 1 pins beyond' $(PINS_BAD)/cap.log
	! python3 scripts/check_tile_pins.py $(PINS_OLD) --new-lef $(PINS_BAD)/pin/vsb_tile.lef --new-liberty '$(TILE)/vsb_tile_{corner}.lib' \
		--new-def $(TILE)/final.def > $(PINS_BAD)/pin.log 2>&1
	grep -F 'FAIL check_tile_pins lef pin shapes: 1 of 628 pins differ' $(PINS_BAD)/pin.log
	! python3 scripts/check_tile_pins.py $(PINS_OLD) --new-lef $(TILE)/vsb_tile.lef --new-liberty '$(TILE)/vsb_tile_{corner}.lib' \
		--new-def $(PINS_BAD)/cell/vsb_tile.def > $(PINS_BAD)/cell.log 2>&1
	grep -F 'FAIL check_tile_pins port cells: 609 of 610 ports keep' $(PINS_BAD)/cell.log

endif

# the project's own proof of release 1.6's routed tile against the RTL, scan held off and
# the spare cells taken off the checker's copy, as for release 1.4's tile
ifeq ($(GRADE),1150)
power-proof: $(PTILE)/proof.log
$(PTILE)/proof.log: $(PTILE)/final.v $(call stamp,tools/prove.sh scripts/strip_spares.py $(wildcard rtl/*.sv))
	rm -rf $(PTILE)/proof
	THREADS=$(THREADS) tools/prove.sh vsb_tile $(PTILE)/final.v $(PTILE)/proof > $@.new 2>&1
	mv $@.new $@
endif
