THREADS ?= 4

SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
SIMULATE = poppy sim
PROVE = eqcheck --config

# synthesis of either level; QUEUE_DEPTH empty keeps the package's value
# Each level's synthesis waits on its own RTL only. A grade's copy of the sources is
# made first, and synthesis reads RTL_DIR.
RTL_vsb_tile := rtl/vsb_pkg.sv rtl/vsb_clock_gate.sv $(wildcard rtl/tile_*.sv) rtl/vsb_tile.sv
RTL_vsb_top := $(wildcard rtl/*.sv)
SDC_COMMON := constraints/vsb_grade.tcl
$(TILE)/synth.v: $(call stamp,tools/synth.tcl constraints/vsb_tile.sdc $(SDC_COMMON) $(RTL_vsb_tile) $(SOURCE_PATCHES)) | $(GRADE_SOURCES)
	mkdir -p $(@D)
	$(SYNTHESIZE) vsb_tile $(@D) $(QUEUE_DEPTH) > $(@D)/synth.log 2>&1
$(TOP)/synth.v: $(call stamp,tools/synth.tcl constraints/vsb_top.sdc $(SDC_COMMON) $(RTL_vsb_top) $(SOURCE_PATCHES)) | $(GRADE_SOURCES)
	mkdir -p $(@D)
	$(SYNTHESIZE) vsb_top $(@D) $(QUEUE_DEPTH) > $(@D)/synth.log 2>&1

# tile layout through placement, one session a stage
TILE_LAYOUT = BUILD=$(TILE) THREADS=$(THREADS) $(LAYOUT)
TILE_COMMON := $(SDC_COMMON) flow/common/kit.tcl tools/layout_hooks.tcl flow/common/stage.tcl flow/common/scan.tcl flow/tile/setup.tcl

$(TILE)/floorplan.odb: $(TILE)/synth.v $(call stamp,flow/tile/floorplan.tcl $(TILE_COMMON) constraints/vsb_tile.sdc)
	$(TILE_LAYOUT) flow/tile/floorplan.tcl > $(TILE)/floorplan.log 2>&1
$(TILE)/scan_swap.odb: $(TILE)/floorplan.odb $(call stamp,flow/tile/scan_swap.tcl $(TILE_COMMON))
	$(TILE_LAYOUT) flow/tile/scan_swap.tcl > $(TILE)/scan_swap.log 2>&1
$(TILE)/pins.odb: $(TILE)/scan_swap.odb $(TILE_PIN_SOURCE) $(call stamp,flow/tile/pins.tcl flow/common/copy_pins.tcl $(TILE_COMMON))
	PIN_SOURCE=$(TILE_PIN_SOURCE) $(TILE_LAYOUT) flow/tile/pins.tcl > $(TILE)/pins.log 2>&1
$(TILE)/taps.odb: $(TILE)/pins.odb $(call stamp,flow/tile/taps.tcl $(TILE_COMMON))
	$(TILE_LAYOUT) flow/tile/taps.tcl > $(TILE)/taps.log 2>&1
$(TILE)/grid.odb: $(TILE)/taps.odb $(call stamp,flow/tile/grid.tcl $(TILE_COMMON))
	$(TILE_LAYOUT) flow/tile/grid.tcl > $(TILE)/grid.log 2>&1
$(TILE)/global_place.odb: $(TILE)/grid.odb $(call stamp,flow/tile/global_place.tcl flow/tile/settings.tcl $(TILE_COMMON) constraints/vsb_tile.sdc)
	$(TILE_LAYOUT) flow/tile/global_place.tcl > $(TILE)/global_place.log 2>&1
$(TILE)/spares.odb: $(TILE)/global_place.odb $(call stamp,flow/tile/spares.tcl flow/common/spares.tcl $(TILE_COMMON))
	$(TILE_LAYOUT) flow/tile/spares.tcl > $(TILE)/spares.log 2>&1
$(TILE)/scan_stitch.odb: $(TILE)/$(SCAN_START).odb $(call stamp,flow/tile/scan_stitch.tcl $(TILE_COMMON))
	$(TILE_LAYOUT) flow/tile/scan_stitch.tcl > $(TILE)/scan_stitch.log 2>&1
$(TILE)/placed.odb: $(TILE)/scan_stitch.odb $(call stamp,flow/tile/place_repair.tcl flow/tile/settings.tcl $(TILE_COMMON) constraints/vsb_tile.sdc)
	$(TILE_LAYOUT) flow/tile/place_repair.tcl > $(TILE)/place_repair.log 2>&1

# reports of a stage in one mode, e.g. build/vsb_tile/placed_func.rpt
$(TILE)/%_func.rpt: $(TILE)/%.odb $(call stamp,flow/tile/report.tcl flow/tile/settings.tcl flow/common/reports.tcl $(SDC_COMMON))
	STAGE=$* VSB_MODE=func $(TILE_LAYOUT) flow/tile/report.tcl > $@ 2>&1
$(TILE)/%_shift.rpt: $(TILE)/%.odb $(call stamp,flow/tile/report.tcl flow/tile/settings.tcl flow/common/reports.tcl $(SDC_COMMON))
	STAGE=$* VSB_MODE=shift $(TILE_LAYOUT) flow/tile/report.tcl > $@ 2>&1

# tile layout from the clock tree to the stream, one session a stage
TILE_TAIL := $(SDC_COMMON) flow/common/kit.tcl tools/layout_hooks.tcl flow/common/stage.tcl flow/common/reports.tcl flow/tile/settings.tcl flow/tile/corners.tcl constraints/vsb_tile.sdc

$(TILE)/cts.odb: $(TILE)/placed.odb $(call stamp,flow/tile/cts.tcl $(TILE_TAIL))
	$(TILE_LAYOUT) flow/tile/cts.tcl > $(TILE)/cts.log 2>&1
$(TILE)/route.odb: $(TILE)/cts.odb $(call stamp,flow/tile/route.tcl $(TILE_TAIL))
	$(TILE_LAYOUT) flow/tile/route.tcl > $(TILE)/route.log 2>&1
$(TILE)/eco.odb: $(TILE)/route.odb $(call stamp,flow/tile/eco.tcl $(TILE_TAIL))
	$(TILE_LAYOUT) flow/tile/eco.tcl > $(TILE)/eco.log 2>&1
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/eco.odb $(call stamp,flow/tile/finish.tcl flow/common/stream.py $(TILE_TAIL))
	$(TILE_LAYOUT) flow/tile/finish.tcl > $(TILE)/finish.log 2>&1

# timing views of the routed tile for the top, one corner a session
$(TILE)/vsb_tile.lef $(TILE)/vsb_tile_SS.lib &: $(TILE)/final.odb $(call stamp,flow/tile/abstract.tcl constraints/vsb_tile_views.sdc constraints/vsb_tile.sdc $(SDC_COMMON))
	STAGE=final CORNER=SS $(TILE_LAYOUT) flow/tile/abstract.tcl > $(TILE)/abstract_SS.log 2>&1
$(TILE)/vsb_tile_FF.lib: $(TILE)/final.odb $(call stamp,flow/tile/abstract.tcl constraints/vsb_tile_views.sdc constraints/vsb_tile.sdc $(SDC_COMMON))
	STAGE=final CORNER=FF $(TILE_LAYOUT) flow/tile/abstract.tcl > $(TILE)/abstract_FF.log 2>&1
$(TILE)/vsb_tile_TT.lib: $(TILE)/final.odb $(call stamp,flow/tile/abstract.tcl constraints/vsb_tile_views.sdc constraints/vsb_tile.sdc $(SDC_COMMON))
	STAGE=final CORNER=TT $(TILE_LAYOUT) flow/tile/abstract.tcl > $(TILE)/abstract_TT.log 2>&1

# equivalence of the placed tile with the RTL, scan held off
$(TILE)/placed_proof.log: $(TILE)/placed.odb $(call stamp,tools/prove.sh $(wildcard rtl/*.sv))
	THREADS=$(THREADS) tools/prove.sh vsb_tile $(TILE)/placed.v $(TILE)/proof > $@ 2>&1

# top layout through placement, on the tile's views
TOP_LAYOUT = BUILD=$(TOP) THREADS=$(THREADS) $(LAYOUT)
TOP_COMMON := $(SDC_COMMON) flow/common/kit.tcl tools/layout_hooks.tcl flow/common/stage.tcl flow/common/scan.tcl flow/top/setup.tcl
TILE_VIEWS := $(TOP_TILE)/vsb_tile.lef $(TOP_TILE)/vsb_tile_SS.lib

$(TOP)/synth.v: $(TILE_VIEWS)
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TILE_VIEWS) $(call stamp,rtl/vsb_top.sv flow/top/floorplan.tcl $(TOP_COMMON))
	$(TOP_LAYOUT) flow/top/floorplan.tcl > $(TOP)/floorplan.log 2>&1
$(TOP)/scan_swap.odb: $(TOP)/floorplan.odb $(call stamp,flow/top/scan_swap.tcl $(TOP_COMMON))
	$(TOP_LAYOUT) flow/top/scan_swap.tcl > $(TOP)/scan_swap.log 2>&1
$(TOP)/pins.odb: $(TOP)/scan_swap.odb $(TOP_PIN_SOURCE) $(call stamp,flow/top/pins.tcl flow/common/copy_pins.tcl $(TOP_COMMON))
	PIN_SOURCE=$(TOP_PIN_SOURCE) $(TOP_LAYOUT) flow/top/pins.tcl > $(TOP)/pins.log 2>&1
$(TOP)/taps.odb: $(TOP)/pins.odb $(call stamp,flow/top/taps.tcl $(TOP_COMMON))
	$(TOP_LAYOUT) flow/top/taps.tcl > $(TOP)/taps.log 2>&1
$(TOP)/grid.odb: $(TOP)/taps.odb $(call stamp,flow/top/grid.tcl $(TOP_COMMON))
	$(TOP_LAYOUT) flow/top/grid.tcl > $(TOP)/grid.log 2>&1
$(TOP)/global_place.odb: $(TOP)/grid.odb $(call stamp,flow/top/global_place.tcl flow/top/settings.tcl $(TOP_COMMON) constraints/vsb_top.sdc rtl/vsb_top.sv)
	$(TOP_LAYOUT) flow/top/global_place.tcl > $(TOP)/global_place.log 2>&1
$(TOP)/spares.odb: $(TOP)/global_place.odb $(call stamp,flow/top/spares.tcl flow/common/spares.tcl $(TOP_COMMON))
	$(TOP_LAYOUT) flow/top/spares.tcl > $(TOP)/spares.log 2>&1
$(TOP)/scan_stitch.odb: $(TOP)/$(SCAN_START).odb $(call stamp,flow/top/scan_stitch.tcl $(TOP_COMMON))
	$(TOP_LAYOUT) flow/top/scan_stitch.tcl > $(TOP)/scan_stitch.log 2>&1
$(TOP)/placed.odb: $(TOP)/scan_stitch.odb $(call stamp,flow/top/place_repair.tcl flow/top/settings.tcl $(TOP_COMMON) constraints/vsb_top.sdc)
	$(TOP_LAYOUT) flow/top/place_repair.tcl > $(TOP)/place_repair.log 2>&1

$(TOP)/%_func.rpt: $(TOP)/%.odb $(call stamp,flow/top/report.tcl flow/top/settings.tcl flow/common/reports.tcl $(SDC_COMMON))
	STAGE=$* VSB_MODE=func $(TOP_LAYOUT) flow/top/report.tcl > $@ 2>&1
$(TOP)/%_shift.rpt: $(TOP)/%.odb $(call stamp,flow/top/report.tcl flow/top/settings.tcl flow/common/reports.tcl $(SDC_COMMON))
	STAGE=$* VSB_MODE=shift $(TOP_LAYOUT) flow/top/report.tcl > $@ 2>&1
$(TOP)/%_mbist.rpt: $(TOP)/%.odb $(call stamp,flow/top/report.tcl flow/top/settings.tcl flow/common/reports.tcl $(SDC_COMMON))
	STAGE=$* VSB_MODE=mbist $(TOP_LAYOUT) flow/top/report.tcl > $@ 2>&1

# own checks: simulator command for the harnesses, timer for the timing scripts, and
# delay-free cell models written from the kit's typical Liberty
CHECK_SIMULATE = SIMULATE_COMMAND='$(SIMULATE) -f {files} --top {top}'
CHECK_TIMER = $(LAYOUT)
CELL_MODELS ?= build/checks/cell_models.v
KIT_NLDM := /opt/orfs/flow/platforms/asap7/lib/NLDM
$(CELL_MODELS):
	mkdir -p $(@D)
	gatesyn models $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SEQ SIMPLE,--lib $(firstword $(sort $(wildcard $(KIT_NLDM)/asap7sc7p5t_$(family)_$(vt)VT_TT_*.lib*))))) -o $@ > $(@D)/cell_models.log 2>&1

# top layout from the clock tree to the stream, one session a stage, on the routed tile
TOP_TAIL := $(SDC_COMMON) flow/common/kit.tcl tools/layout_hooks.tcl flow/common/stage.tcl flow/common/reports.tcl flow/top/corners.tcl flow/top/settings.tcl constraints/vsb_top.sdc
TILE_ROUTED := $(TILE_VIEWS) $(TOP_TILE)/vsb_tile_FF.lib

$(TOP)/cts.odb: $(TOP)/placed.odb $(TILE_ROUTED) $(call stamp,flow/top/cts.tcl flow/top/test_mode_tree.tcl flow/top/bank_clocks.tcl $(TOP_TAIL))
	$(TOP_LAYOUT) flow/top/cts.tcl > $(TOP)/cts.log 2>&1
$(TOP)/route.odb: $(TOP)/cts.odb $(call stamp,flow/top/route.tcl $(TOP_TAIL))
	$(TOP_LAYOUT) flow/top/route.tcl > $(TOP)/route.log 2>&1
$(TOP)/eco.odb: $(TOP)/route.odb $(call stamp,flow/top/eco.tcl $(TOP_TAIL))
	$(TOP_LAYOUT) flow/top/eco.tcl > $(TOP)/eco.log 2>&1
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/eco.odb $(TOP_TILE)/final.gds $(call stamp,flow/top/finish.tcl flow/top/test_mode_tree.tcl flow/common/stream.py $(TOP_TAIL))
	$(TOP_LAYOUT) flow/top/finish.tcl > $(TOP)/finish.log 2>&1

# hand-off views of the routed top, one corner a session
$(TOP)/vsb_top.lef $(TOP)/vsb_top_SS.lib &: $(TOP)/final.odb $(call stamp,flow/top/abstract.tcl constraints/vsb_top_views.sdc constraints/vsb_top.sdc $(SDC_COMMON))
	CORNER=SS $(TOP_LAYOUT) flow/top/abstract.tcl > $(TOP)/abstract_SS.log 2>&1
$(TOP)/vsb_top_TT.lib: $(TOP)/final.odb $(call stamp,flow/top/abstract.tcl constraints/vsb_top_views.sdc constraints/vsb_top.sdc $(SDC_COMMON))
	CORNER=TT $(TOP_LAYOUT) flow/top/abstract.tcl > $(TOP)/abstract_TT.log 2>&1
$(TOP)/vsb_top_FF.lib: $(TOP)/final.odb $(call stamp,flow/top/abstract.tcl constraints/vsb_top_views.sdc constraints/vsb_top.sdc $(SDC_COMMON))
	CORNER=FF $(TOP_LAYOUT) flow/top/abstract.tcl > $(TOP)/abstract_FF.log 2>&1

ifeq ($(GRADE),1050)
# release 1.2's sources synthesized, the bad input of the reset check
# Synthesis runs inside the copy, with the constraints and the tile's views linked in.
$(ECO)/synth.v: $(ECO_SRC)/design.json $(TILE_VIEWS) $(call stamp,tools/synth.tcl constraints/vsb_top.sdc $(SDC_COMMON))
	mkdir -p $(ECO_SRC)/build
	ln -sfn $(CURDIR)/constraints $(ECO_SRC)/constraints
	ln -sfn $(CURDIR)/$(TILE) $(ECO_SRC)/$(TILE)
	cd $(ECO_SRC) && THREADS=$(THREADS) gatesyn $(CURDIR)/tools/synth.tcl vsb_top $(CURDIR)/$(ECO) > $(CURDIR)/$(ECO)/synth.log 2>&1
endif

ifeq ($(GRADE),1150)
# release 1.5's sources synthesized, the bad input of the reset check
# Synthesis runs inside the copy, with the constraints and the grade's tile views linked in.
# It reads the copy's rtl/ through RTL_DIR.
$(GRADE_ECO)/synth.v: $(GRADE_ECO_SRC)/design.json $(TILE_VIEWS) $(call stamp,tools/synth.tcl constraints/vsb_top.sdc $(SDC_COMMON))
	mkdir -p $(dir $(GRADE_ECO_SRC)/$(TILE))
	ln -sfn $(CURDIR)/constraints $(GRADE_ECO_SRC)/constraints
	ln -sfn $(CURDIR)/$(TILE) $(GRADE_ECO_SRC)/$(TILE)
	cd $(GRADE_ECO_SRC) && RTL_DIR=rtl THREADS=$(THREADS) gatesyn $(CURDIR)/tools/synth.tcl vsb_top $(CURDIR)/$(GRADE_ECO) \
		> $(CURDIR)/$(GRADE_ECO)/synth.log 2>&1
endif
