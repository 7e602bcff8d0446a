# 900 MHZ GRADE
# The ECO build's final databases of both levels, closed again with the core
# clock at 1111 ps in functional mode. Outlines, ports, shard pins and the
# updated kit are the ECO build's. Each level trims the hold cells that the
# grade's hold targets don't need, then repairs on extracted wires, as the
# kit update's ECO does, and is finished the same way. The shard goes first,
# and the top reads the grade shard's abstract, timing models and GDS.
GRADE_PERIOD_PS := 1111

SHARD_GRADE := $(BUILD)/udr_shard/grade900
SHARD_GRADE_WORK := $(BUILD)/udr_shard/grade900-work
SHARD_GRADE_VIEWS := $(SHARD_GRADE)/udr_shard.lef $(foreach corner,ss tt ff,$(SHARD_GRADE)/udr_shard_$(corner).lib)
TOP_GRADE := $(BUILD)/udr_shim/grade900
TOP_GRADE_WORK := $(BUILD)/udr_shim/grade900-work

GRADE_COMMON := $(ECO_COMMON) flow/grade/grade.tcl flow/grade/chains.tcl

SHARD_GRADE_ENV := PLATFORM_DIR=$(ECO_PLATFORM) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) LEVEL=udr_shard \
    SDC=$(SHARD_SDC) FROZEN=$(SHARD_ECO)/udr_shard.odb FROZEN_SPEF=$(SHARD_ECO)/udr_shard.spef \
    ECO=$(SHARD_GRADE)
TOP_GRADE_ENV := PLATFORM_DIR=$(ECO_PLATFORM) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) LEVEL=udr_shim \
    SDC=$(TOP_SDC) NUM_SHARDS=$(NUM_SHARDS) FROZEN=$(TOP_ECO)/udr_shim.odb \
    FROZEN_SPEF=$(TOP_ECO)/udr_shim.spef ECO=$(TOP_GRADE) SHARD_LEF=$(SHARD_GRADE)/udr_shard.lef \
    SHARD_LIB=$(SHARD_GRADE)/udr_shard_ss.lib SHARD_LIB_TT=$(SHARD_GRADE)/udr_shard_tt.lib \
    SHARD_LIB_FF=$(SHARD_GRADE)/udr_shard_ff.lib

# $(call grade_stage,LEVEL,WORK,ENVIRONMENT,STAGE,INPUTS)
define grade_stage
$(STAMPS)/grade-$(1)-$(4).stamp: $(5) $(call stage_script,grade,$(4)) $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(2)/$(4).odb: $(STAMPS)/grade-$(1)-$(4).stamp
	$$(call run_layout,$(2),$(call stage_script,grade,$(4)),$(4),$(3))
endef

# SHARD
SHARD_GRADE_BASE := flow/shard/backend.tcl $(SHARD_SDC)
$(eval $(call grade_stage,shard,$(SHARD_GRADE_WORK),$(SHARD_GRADE_ENV),1_trim,$(SHARD_ECO)/udr_shard.odb $(SHARD_ECO)/udr_shard.spef $(SHARD_GRADE_BASE)))
$(eval $(call grade_stage,shard,$(SHARD_GRADE_WORK),$(SHARD_GRADE_ENV),2_repair,$(SHARD_GRADE_WORK)/1_trim.odb $(SHARD_GRADE_BASE)))
$(eval $(call grade_stage,shard,$(SHARD_GRADE_WORK),$(SHARD_GRADE_ENV),3_spares,$(SHARD_GRADE_WORK)/2_repair.odb $(SHARD_GRADE_BASE)))

$(STAMPS)/grade-shard-4_finish.stamp: $(SHARD_GRADE_WORK)/3_spares.odb $(SHARD_GRADE_BASE) flow/grade/finish.tcl \
        $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(SHARD_GRADE)/udr_shard.odb: $(STAMPS)/grade-shard-4_finish.stamp
	$(call run_layout,$(SHARD_GRADE_WORK),flow/grade/finish.tcl,4_finish,$(SHARD_GRADE_ENV))

$(SHARD_GRADE)/udr_shard.def $(SHARD_GRADE)/udr_shard.v $(SHARD_GRADE)/udr_shard.spef: $(SHARD_GRADE)/udr_shard.odb

# The views are written as the ECO shard's are, one session each, with each
# data input's hold arc timed without its internal wire, as the hand-off's
# models are.
$(STAMPS)/grade-shard-views.stamp: $(SHARD_GRADE)/udr_shard.odb flow/shard/final_views.tcl flow/eco/views.tcl \
        flow/eco/timing_model.tcl flow/eco/hold_arcs.py $(SHARD_SDC) $(LAYOUT_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS) -s HOLD_ARCS=1)

$(SHARD_GRADE)/udr_shard.lef: $(STAMPS)/grade-shard-views.stamp
	$(call run_layout,$(SHARD_GRADE_WORK),flow/shard/final_views.tcl,views_lef,$(SHARD_GRADE_ENV) FINAL=$(SHARD_GRADE) VIEW=lef)

$(SHARD_GRADE)/udr_shard_%.lib: $(STAMPS)/grade-shard-views.stamp
	$(call run_layout,$(SHARD_GRADE_WORK),flow/eco/views.tcl,views_$*,$(SHARD_GRADE_ENV) VIEW=$* HOLD_ARCS=1)

$(STAMPS)/grade-shard-gds.stamp: $(SHARD_GRADE)/udr_shard.def flow/shard/stream_gds.py FORCE
	$(call stamp)

$(SHARD_GRADE)/udr_shard.gds: $(STAMPS)/grade-shard-gds.stamp
	$(PYTHON_EXE) flow/shard/stream_gds.py --def $(SHARD_GRADE)/udr_shard.def --out $@ \
	    --lyt $(ECO_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --gds ,$(ECO_CELL_GDS)) >$(SHARD_GRADE)/gds.log 2>&1 \
	    || { tail -20 $(SHARD_GRADE)/gds.log; exit 1; }

# TOP
TOP_GRADE_BASE := flow/top/backend.tcl $(TOP_SDC) $(SHARD_GRADE_VIEWS) $(wildcard tools/hooks/*.tcl)
$(eval $(call grade_stage,top,$(TOP_GRADE_WORK),$(TOP_GRADE_ENV),1_trim,$(TOP_ECO)/udr_shim.odb $(TOP_ECO)/udr_shim.spef $(TOP_GRADE_BASE)))
$(eval $(call grade_stage,top,$(TOP_GRADE_WORK),$(TOP_GRADE_ENV),2_repair,$(TOP_GRADE_WORK)/1_trim.odb $(TOP_GRADE_BASE)))
$(eval $(call grade_stage,top,$(TOP_GRADE_WORK),$(TOP_GRADE_ENV),3_spares,$(TOP_GRADE_WORK)/2_repair.odb $(TOP_GRADE_BASE)))

$(STAMPS)/grade-top-4_finish.stamp: $(TOP_GRADE_WORK)/3_spares.odb $(TOP_GRADE_BASE) flow/grade/finish.tcl \
        $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(TOP_GRADE)/udr_shim.odb: $(STAMPS)/grade-top-4_finish.stamp
	$(call run_layout,$(TOP_GRADE_WORK),flow/grade/finish.tcl,4_finish,$(TOP_GRADE_ENV))

$(TOP_GRADE)/udr_shim.def $(TOP_GRADE)/udr_shim.v $(TOP_GRADE)/udr_shim.spef: $(TOP_GRADE)/udr_shim.odb

$(STAMPS)/grade-top-gds.stamp: $(TOP_GRADE)/udr_shim.def $(SHARD_GRADE)/udr_shard.gds $(SHARD_GRADE)/udr_shard.lef \
        flow/top/stream_gds.py FORCE
	$(call stamp)

$(TOP_GRADE)/udr_shim.gds: $(STAMPS)/grade-top-gds.stamp
	$(PYTHON_EXE) flow/top/stream_gds.py --def $(TOP_GRADE)/udr_shim.def --out $@ \
	    --lyt $(ECO_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ECO_LEFS) $(SHARD_GRADE)/udr_shard.lef) \
	    $(addprefix --gds ,$(ECO_CELL_GDS)) \
	    --block $(SHARD_GRADE)/udr_shard.gds >$(TOP_GRADE)/gds.log 2>&1 \
	    || { tail -20 $(TOP_GRADE)/gds.log; exit 1; }

# PICTURES
# Without the spare marks, drawn as the frozen build's routed layouts are,
# from the updated kit's views.
$(SHARD_GRADE)/udr_shard.png: $(SHARD_GRADE)/udr_shard.def scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ECO_LEFS)" PICTURE_DEF=$< \
	    PICTURE_PNG=$(@:.png=_full.png) PICTURE_POWER=0 PICTURE_WIDTH=600 \
	    openroad -exit -no_init scripts/layout_picture.tcl >$(@:.png=.log) 2>&1
	convert $(@:.png=_full.png) -colors 64 $@

$(TOP_GRADE)/udr_shim.png: $(TOP_GRADE)/udr_shim.def $(SHARD_GRADE)/udr_shard.lef scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ECO_LEFS) $(SHARD_GRADE)/udr_shard.lef" PICTURE_DEF=$< \
	    PICTURE_PNG=$@ PICTURE_POWER=0 PICTURE_WIDTH=1200 \
	    openroad -exit -no_init scripts/layout_picture.tcl >$(@:.png=.log) 2>&1

# TARGETS
.PHONY: grade-shard grade-top gds-grade pictures-grade

grade-shard: $(SHARD_GRADE)/udr_shard.gds $(SHARD_GRADE_VIEWS)
grade-top: $(TOP_GRADE)/udr_shim.odb
gds-grade: $(SHARD_GRADE)/udr_shard.gds $(TOP_GRADE)/udr_shim.gds
pictures-grade: $(SHARD_GRADE)/udr_shard.png $(TOP_GRADE)/udr_shim.png

# The ECO's finish writes its last extraction beside its database.
$(SHARD_ECO)/udr_shard.spef: $(SHARD_ECO)/udr_shard.odb
$(TOP_ECO)/udr_shim.spef: $(TOP_ECO)/udr_shim.odb
