# REVISION B
# A metal-only change of function on revision A, the 900 MHz grade's final
# databases with their spare cells. Each level's patch rewires spare cells
# and routes the changed nets again, and is finished without new fill. The
# shard goes first, and the top reads its abstract, timing models and GDS.
SHARD_REVB := $(BUILD)/udr_shard/revb
SHARD_REVB_WORK := $(BUILD)/udr_shard/revb-work
SHARD_REVB_VIEWS := $(SHARD_REVB)/udr_shard.lef $(foreach corner,ss tt ff,$(SHARD_REVB)/udr_shard_$(corner).lib)
TOP_REVB := $(BUILD)/udr_shim/revb
TOP_REVB_WORK := $(BUILD)/udr_shim/revb-work

REVB_COMMON := $(GRADE_COMMON) flow/revb/patch.tcl

SHARD_REVB_ENV := PLATFORM_DIR=$(ECO_PLATFORM) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) LEVEL=udr_shard \
    SDC=$(SHARD_SDC) REVISION_A=$(SHARD_GRADE) ECO=$(SHARD_REVB)
TOP_REVB_ENV := PLATFORM_DIR=$(ECO_PLATFORM) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) LEVEL=udr_shim \
    SDC=$(TOP_SDC) NUM_SHARDS=$(NUM_SHARDS) REVISION_A=$(TOP_GRADE) ECO=$(TOP_REVB) \
    SHARD_LEF=$(SHARD_REVB)/udr_shard.lef SHARD_LIB=$(SHARD_REVB)/udr_shard_ss.lib \
    SHARD_LIB_TT=$(SHARD_REVB)/udr_shard_tt.lib SHARD_LIB_FF=$(SHARD_REVB)/udr_shard_ff.lib

# SHARD
$(STAMPS)/revb-shard-patch.stamp: $(SHARD_GRADE)/udr_shard.odb $(SHARD_GRADE)/udr_shard.spef flow/revb/udr_shard.tcl \
        $(SHARD_GRADE_BASE) $(REVB_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(SHARD_REVB_WORK)/1_patch.odb: $(STAMPS)/revb-shard-patch.stamp
	$(call run_layout,$(SHARD_REVB_WORK),flow/revb/patch.tcl,1_patch,$(SHARD_REVB_ENV))

$(STAMPS)/revb-shard-finish.stamp: $(SHARD_REVB_WORK)/1_patch.odb flow/revb/finish.tcl $(SHARD_GRADE_BASE) \
        $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(SHARD_REVB)/udr_shard.odb: $(STAMPS)/revb-shard-finish.stamp
	$(call run_layout,$(SHARD_REVB_WORK),flow/revb/finish.tcl,2_finish,$(SHARD_REVB_ENV))

$(SHARD_REVB)/udr_shard.def $(SHARD_REVB)/udr_shard.v $(SHARD_REVB)/udr_shard.spef: $(SHARD_REVB)/udr_shard.odb

$(STAMPS)/revb-shard-views.stamp: $(SHARD_REVB)/udr_shard.odb flow/shard/final_views.tcl flow/eco/views.tcl \
        flow/eco/timing_model.tcl flow/eco/hold_arcs.py $(SHARD_SDC) $(LAYOUT_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS) -s HOLD_ARCS=1)

$(SHARD_REVB)/udr_shard.lef: $(STAMPS)/revb-shard-views.stamp
	$(call run_layout,$(SHARD_REVB_WORK),flow/shard/final_views.tcl,views_lef,$(SHARD_REVB_ENV) FINAL=$(SHARD_REVB) VIEW=lef)

$(SHARD_REVB)/udr_shard_%.lib: $(STAMPS)/revb-shard-views.stamp
	$(call run_layout,$(SHARD_REVB_WORK),flow/eco/views.tcl,views_$*,$(SHARD_REVB_ENV) VIEW=$* HOLD_ARCS=1)

$(STAMPS)/revb-shard-gds.stamp: $(SHARD_REVB)/udr_shard.def flow/shard/stream_gds.py FORCE
	$(call stamp)

$(SHARD_REVB)/udr_shard.gds: $(STAMPS)/revb-shard-gds.stamp
	$(PYTHON_EXE) flow/shard/stream_gds.py --def $(SHARD_REVB)/udr_shard.def --out $@ \
	    --lyt $(ECO_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --gds ,$(ECO_CELL_GDS)) >$(SHARD_REVB)/gds.log 2>&1 \
	    || { tail -20 $(SHARD_REVB)/gds.log; exit 1; }

# TOP
TOP_REVB_BASE := flow/top/backend.tcl $(TOP_SDC) $(SHARD_REVB_VIEWS) $(wildcard tools/hooks/*.tcl)

$(STAMPS)/revb-top-patch.stamp: $(TOP_GRADE)/udr_shim.odb $(TOP_GRADE)/udr_shim.spef flow/revb/udr_shim.tcl \
        $(TOP_REVB_BASE) $(REVB_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(TOP_REVB_WORK)/1_patch.odb: $(STAMPS)/revb-top-patch.stamp
	$(call run_layout,$(TOP_REVB_WORK),flow/revb/patch.tcl,1_patch,$(TOP_REVB_ENV))

$(STAMPS)/revb-top-finish.stamp: $(TOP_REVB_WORK)/1_patch.odb flow/revb/finish.tcl $(TOP_REVB_BASE) \
        $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(TOP_REVB)/udr_shim.odb: $(STAMPS)/revb-top-finish.stamp
	$(call run_layout,$(TOP_REVB_WORK),flow/revb/finish.tcl,2_finish,$(TOP_REVB_ENV))

$(TOP_REVB)/udr_shim.def $(TOP_REVB)/udr_shim.v $(TOP_REVB)/udr_shim.spef: $(TOP_REVB)/udr_shim.odb

$(STAMPS)/revb-top-gds.stamp: $(TOP_REVB)/udr_shim.def $(SHARD_REVB)/udr_shard.gds $(SHARD_REVB)/udr_shard.lef \
        flow/top/stream_gds.py FORCE
	$(call stamp)

$(TOP_REVB)/udr_shim.gds: $(STAMPS)/revb-top-gds.stamp
	$(PYTHON_EXE) flow/top/stream_gds.py --def $(TOP_REVB)/udr_shim.def --out $@ \
	    --lyt $(ECO_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ECO_LEFS) $(SHARD_REVB)/udr_shard.lef) \
	    $(addprefix --gds ,$(ECO_CELL_GDS)) \
	    --block $(SHARD_REVB)/udr_shard.gds >$(TOP_REVB)/gds.log 2>&1 \
	    || { tail -20 $(TOP_REVB)/gds.log; exit 1; }

# TARGETS
.PHONY: revb-shard revb-top gds-revb

revb-shard: $(SHARD_REVB)/udr_shard.gds $(SHARD_REVB_VIEWS)
revb-top: $(TOP_REVB)/udr_shim.odb
gds-revb: $(SHARD_REVB)/udr_shard.gds $(TOP_REVB)/udr_shim.gds
