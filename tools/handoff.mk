# standalone constraints of a routed level in one mode, e.g. build/handoff/work/vsb_top_mbist.sdc
# Each is written from the level's timed database, so the port budgets name their
# reference registers and the sign-off helper is no longer needed to read them.
HANDOFF := $(GRADE_BUILD)/handoff
TILE_MODES := func shift
TOP_MODES := func shift mbist

$(HANDOFF)/work/vsb_tile_%.sdc: $(TOP_TILE)/final.odb $(TOP_TILE)/final.spef $(call stamp,scripts/handoff_sdc.tcl flow/common/kit.tcl flow/common/stage.tcl flow/tile/corners.tcl $(HANDOFF_TILE_SDC) constraints/vsb_grade.tcl)
	mkdir -p $(@D)
	BUILD=$(TOP_TILE) THREADS=$(THREADS) LEVEL=vsb_tile SDC=$(firstword $(HANDOFF_TILE_SDC)) MODE=$* OUTPUT=$@ $(LAYOUT) scripts/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1
$(HANDOFF)/work/vsb_top_%.sdc: $(TOP_FINAL)/final.odb $(TOP_FINAL)/final.spef $(TILE_ROUTED) $(call stamp,scripts/handoff_sdc.tcl flow/common/kit.tcl flow/common/stage.tcl flow/top/corners.tcl constraints/vsb_top.sdc constraints/vsb_grade.tcl)
	mkdir -p $(@D)
	BUILD=$(TOP_FINAL) THREADS=$(THREADS) LEVEL=vsb_top MODE=$* OUTPUT=$@ $(LAYOUT) scripts/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1
