# KIT UPDATE ECO
# Each level's frozen final database is taken through the same stages under
# the updated kit: banned cells swapped and routed, timing repaired on
# extracted wires, then fill and outputs. The shard goes first, and the top
# reads the ECO shard's abstract, timing models and GDS.
#
# The GDS writer looks for relative LEF paths from the DEF's folder, so the
# kit copy is named by its absolute path.
ECO_PLATFORM := $(abspath $(KIT_UPDATE_PLATFORM))
ECO_KIT_FILES := $(KIT_UPDATE_REPORT) $(KIT_UPDATE_BANNED) $(KIT_UPDATE_RULES)
ECO_COMMON := $(LAYOUT_COMMON) flow/eco/eco.tcl flow/eco/extract.tcl
ECO_LEFS := $(addprefix $(ECO_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
ECO_CELL_GDS := $(foreach vt,R L SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

SHARD_ECO := $(BUILD)/udr_shard/eco
SHARD_ECO_WORK := $(BUILD)/udr_shard/eco-work
SHARD_ECO_VIEWS := $(SHARD_ECO)/udr_shard.lef $(foreach corner,ss tt ff,$(SHARD_ECO)/udr_shard_$(corner).lib)
TOP_ECO := $(BUILD)/udr_shim/eco
TOP_ECO_WORK := $(BUILD)/udr_shim/eco-work

SHARD_ECO_ENV := PLATFORM_DIR=$(ECO_PLATFORM) LEVEL=udr_shard SDC=$(SHARD_SDC) \
    FROZEN=$(SHARD_FINAL)/udr_shard.odb ECO=$(SHARD_ECO)
TOP_ECO_ENV := PLATFORM_DIR=$(ECO_PLATFORM) LEVEL=udr_shim SDC=$(TOP_SDC) NUM_SHARDS=$(NUM_SHARDS) \
    FROZEN=$(TOP_FINAL)/udr_shim.odb ECO=$(TOP_ECO) SHARD_LEF=$(SHARD_ECO)/udr_shard.lef \
    SHARD_LIB=$(SHARD_ECO)/udr_shard_ss.lib SHARD_LIB_TT=$(SHARD_ECO)/udr_shard_tt.lib \
    SHARD_LIB_FF=$(SHARD_ECO)/udr_shard_ff.lib

# $(call eco_stage,LEVEL,WORK,ENVIRONMENT,STAGE,INPUTS)
define eco_stage
$(STAMPS)/eco-$(1)-$(4).stamp: $(5) $(call stage_script,eco,$(4)) $(ECO_COMMON) $(ECO_KIT_FILES) FORCE
	$$(call stamp)

$(2)/$(4).odb: $(STAMPS)/eco-$(1)-$(4).stamp
	$$(call run_layout,$(2),$(call stage_script,eco,$(4)),$(4),$(3))
endef

# SHARD
SHARD_ECO_BASE := flow/shard/backend.tcl $(SHARD_SDC)
$(eval $(call eco_stage,shard,$(SHARD_ECO_WORK),$(SHARD_ECO_ENV),1_swap,$(SHARD_FINAL)/udr_shard.odb $(SHARD_ECO_BASE)))
$(eval $(call eco_stage,shard,$(SHARD_ECO_WORK),$(SHARD_ECO_ENV),2_repair,$(SHARD_ECO_WORK)/1_swap.odb $(SHARD_ECO_BASE)))

$(STAMPS)/eco-shard-3_finish.stamp: $(SHARD_ECO_WORK)/2_repair.odb $(SHARD_ECO_BASE) flow/eco/finish.tcl \
        $(ECO_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp)

$(SHARD_ECO)/udr_shard.odb: $(STAMPS)/eco-shard-3_finish.stamp
	$(call run_layout,$(SHARD_ECO_WORK),flow/eco/finish.tcl,3_finish,$(SHARD_ECO_ENV))

$(SHARD_ECO)/udr_shard.def $(SHARD_ECO)/udr_shard.v: $(SHARD_ECO)/udr_shard.odb

# One session for the abstract and one for each corner's timing model. The
# abstract comes from the frozen shard's own script, which extracts nothing.
$(STAMPS)/eco-shard-views.stamp: $(SHARD_ECO)/udr_shard.odb flow/shard/final_views.tcl flow/eco/views.tcl \
        $(SHARD_SDC) $(LAYOUT_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp)

$(SHARD_ECO)/udr_shard.lef: $(STAMPS)/eco-shard-views.stamp
	$(call run_layout,$(SHARD_ECO_WORK),flow/shard/final_views.tcl,views_lef,$(SHARD_ECO_ENV) FINAL=$(SHARD_ECO) VIEW=lef)

$(SHARD_ECO)/udr_shard_%.lib: $(STAMPS)/eco-shard-views.stamp
	$(call run_layout,$(SHARD_ECO_WORK),flow/eco/views.tcl,views_$*,$(SHARD_ECO_ENV) VIEW=$*)

$(STAMPS)/eco-shard-gds.stamp: $(SHARD_ECO)/udr_shard.def flow/shard/stream_gds.py FORCE
	$(call stamp)

$(SHARD_ECO)/udr_shard.gds: $(STAMPS)/eco-shard-gds.stamp
	$(PYTHON_EXE) flow/shard/stream_gds.py --def $(SHARD_ECO)/udr_shard.def --out $@ \
	    --lyt $(ECO_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --gds ,$(ECO_CELL_GDS)) >$(SHARD_ECO)/gds.log 2>&1 \
	    || { tail -20 $(SHARD_ECO)/gds.log; exit 1; }

# TOP
TOP_ECO_BASE := flow/top/backend.tcl $(TOP_SDC) $(SHARD_ECO_VIEWS) $(wildcard tools/hooks/*.tcl)
$(eval $(call eco_stage,top,$(TOP_ECO_WORK),$(TOP_ECO_ENV),1_swap,$(TOP_FINAL)/udr_shim.odb $(TOP_ECO_BASE)))
$(eval $(call eco_stage,top,$(TOP_ECO_WORK),$(TOP_ECO_ENV),2_repair,$(TOP_ECO_WORK)/1_swap.odb $(TOP_ECO_BASE)))

$(STAMPS)/eco-top-3_finish.stamp: $(TOP_ECO_WORK)/2_repair.odb $(TOP_ECO_BASE) flow/eco/finish.tcl \
        $(ECO_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp)

$(TOP_ECO)/udr_shim.odb: $(STAMPS)/eco-top-3_finish.stamp
	$(call run_layout,$(TOP_ECO_WORK),flow/eco/finish.tcl,3_finish,$(TOP_ECO_ENV))

$(TOP_ECO)/udr_shim.def $(TOP_ECO)/udr_shim.v: $(TOP_ECO)/udr_shim.odb

$(STAMPS)/eco-top-gds.stamp: $(TOP_ECO)/udr_shim.def $(SHARD_ECO)/udr_shard.gds $(SHARD_ECO)/udr_shard.lef \
        flow/top/stream_gds.py FORCE
	$(call stamp)

$(TOP_ECO)/udr_shim.gds: $(STAMPS)/eco-top-gds.stamp
	$(PYTHON_EXE) flow/top/stream_gds.py --def $(TOP_ECO)/udr_shim.def --out $@ \
	    --lyt $(ECO_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ECO_LEFS) $(SHARD_ECO)/udr_shard.lef) \
	    $(addprefix --gds ,$(ECO_CELL_GDS)) \
	    --block $(SHARD_ECO)/udr_shard.gds >$(TOP_ECO)/gds.log 2>&1 \
	    || { tail -20 $(TOP_ECO)/gds.log; exit 1; }

# TARGETS
.PHONY: eco-shard eco-top gds-eco

eco-shard: $(SHARD_ECO)/udr_shard.gds $(SHARD_ECO_VIEWS)
eco-top: $(TOP_ECO)/udr_shim.odb
gds-eco: $(SHARD_ECO)/udr_shard.gds $(TOP_ECO)/udr_shim.gds
