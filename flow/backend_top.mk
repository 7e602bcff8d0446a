# TOP BACK END
# Clock tree, routing and finishing of the placed top, then its GDS with the
# shards merged in. The stages read the routed shard's views; for work before
# those exist, TOP_SHARD_VIEWS=$(BUILD)/udr_shard/views gives the placed ones.
TOP_ROUTE := $(BUILD)/udr_shim/route
TOP_FINAL := $(BUILD)/udr_shim/final
TOP_FINAL_DEF := $(TOP_FINAL)/udr_shim.def
TOP_FINAL_GDS := $(TOP_FINAL)/udr_shim.gds
TOP_SHARD_VIEWS ?= $(BUILD)/udr_shard/final
TOP_SHARD_VIEW_FILES := $(TOP_SHARD_VIEWS)/udr_shard.lef \
    $(TOP_SHARD_VIEWS)/udr_shard_ss.lib $(TOP_SHARD_VIEWS)/udr_shard_tt.lib \
    $(TOP_SHARD_VIEWS)/udr_shard_ff.lib

TOP_BACKEND_COMMON := $(LAYOUT_COMMON) flow/top/backend.tcl $(wildcard tools/hooks/*.tcl)
TOP_ROUTE_ENV := $(TOP_ENV) SHARD_LEF=$(TOP_SHARD_VIEWS)/udr_shard.lef \
    SHARD_LIB=$(TOP_SHARD_VIEWS)/udr_shard_ss.lib SHARD_LIB_FF=$(TOP_SHARD_VIEWS)/udr_shard_ff.lib \
    SHARD_LIB_TT=$(TOP_SHARD_VIEWS)/udr_shard_tt.lib \
    PLACED=$(TOP_PLACE)/5_detail_place.odb FINAL=$(TOP_FINAL)

# $(call top_backend_stage,STAGE,INPUTS)
define top_backend_stage
$(STAMPS)/top-$(1).stamp: $(2) $(call stage_script,top,$(1)) $(TOP_BACKEND_COMMON) FORCE
	$$(call stamp,-s SHARD_VIEWS=$(TOP_SHARD_VIEWS))

$(TOP_ROUTE)/$(1).odb: $(STAMPS)/top-$(1).stamp
	$$(call run_layout,$(TOP_ROUTE),$(call stage_script,top,$(1)),$(1),$(TOP_ROUTE_ENV))
endef

$(eval $(call top_backend_stage,6_clock_tree,$(TOP_PLACE)/5_detail_place.odb $(TOP_SHARD_VIEW_FILES)))
$(eval $(call top_backend_stage,7_global_route,$(TOP_ROUTE)/6_clock_tree.odb))
$(eval $(call top_backend_stage,8_detail_route,$(TOP_ROUTE)/7_global_route.odb))

# FINAL DATABASE
$(STAMPS)/top-9_finish.stamp: $(TOP_ROUTE)/8_detail_route.odb flow/top/finish.tcl $(TOP_BACKEND_COMMON) FORCE
	$(call stamp,-s SHARD_VIEWS=$(TOP_SHARD_VIEWS))

$(TOP_FINAL)/udr_shim.odb: $(STAMPS)/top-9_finish.stamp
	$(call run_layout,$(TOP_ROUTE),flow/top/finish.tcl,9_finish,$(TOP_ROUTE_ENV))

$(TOP_FINAL_DEF) $(TOP_FINAL)/udr_shim.v: $(TOP_FINAL)/udr_shim.odb

# GDS
# The kit's cells and the routed shard come in from their own GDS. The SRAMs
# have none and stay black boxes inside the shard.
TOP_GDS_INPUTS := $(TOP_FINAL_DEF) $(BUILD)/udr_shard/final/udr_shard.gds \
    $(TOP_SHARD_VIEWS)/udr_shard.lef flow/top/stream_gds.py

$(STAMPS)/top-gds.stamp: $(TOP_GDS_INPUTS) FORCE
	$(call stamp)

$(TOP_FINAL_GDS): $(STAMPS)/top-gds.stamp
	$(PYTHON_EXE) flow/top/stream_gds.py --def $(TOP_FINAL_DEF) --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(KIT_LEFS) $(TOP_SHARD_VIEWS)/udr_shard.lef) \
	    $(addprefix --gds ,$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)) \
	    --block $(BUILD)/udr_shard/final/udr_shard.gds >$(TOP_FINAL)/gds.log 2>&1 \
	    || { tail -20 $(TOP_FINAL)/gds.log; exit 1; }

# PICTURE
$(TOP_FINAL)/udr_shim.png: $(TOP_FINAL_DEF) scripts/layout_picture.tcl
	$(call layout_picture,$<,$@,$(TOP_SHARD_VIEWS)/udr_shard.lef,0)

# TARGETS
.PHONY: cts-top route-top gds-top signoff-top

cts-top: $(TOP_ROUTE)/6_clock_tree.odb
route-top: $(TOP_FINAL)/udr_shim.odb
gds-top: $(TOP_FINAL_GDS)

signoff-top: $(TOP_FINAL_GDS)
	$(SIGNOFF_RUN) signoff/udr_shim.toml --out $(BUILD)/signoff/udr_shim
