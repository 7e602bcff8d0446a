# SHARD BACK END
# Clock tree, repair, routing and finishing of the placed shard, then its
# GDS and the views that the top reads. Stages follow the placement's pattern:
# each reads the database of the one before and reruns when the content of
# its script, the shared scripts or its input changes.
SHARD_ROUTE := $(BUILD)/udr_shard/route
SHARD_FINAL := $(BUILD)/udr_shard/final
SHARD_FINAL_DEF := $(SHARD_FINAL)/udr_shard.def
SHARD_FINAL_GDS := $(SHARD_FINAL)/udr_shard.gds
SHARD_FINAL_LEF := $(SHARD_FINAL)/udr_shard.lef
SHARD_FINAL_LIBS := $(foreach corner,ss tt ff,$(SHARD_FINAL)/udr_shard_$(corner).lib)

BACKEND_COMMON := $(LAYOUT_COMMON) flow/shard/backend.tcl
SHARD_ROUTE_ENV := $(SHARD_ENV) PLACED=$(SHARD_PLACE) FINAL=$(SHARD_FINAL)

# $(call backend_stage,STAGE,INPUTS)
define backend_stage
$(STAMPS)/shard-$(1).stamp: $(2) $(call stage_script,shard,$(1)) $(BACKEND_COMMON) FORCE
	$$(call stamp)

$(SHARD_ROUTE)/$(1).odb: $(STAMPS)/shard-$(1).stamp
	$$(call run_layout,$(SHARD_ROUTE),$(call stage_script,shard,$(1)),$(1),$(SHARD_ROUTE_ENV))
endef

$(eval $(call backend_stage,6_clock_tree,$(SHARD_PLACE)/5_detail_place.odb flow/common/scan.tcl))
$(eval $(call backend_stage,7_tree_repair,$(SHARD_ROUTE)/6_clock_tree.odb))
$(eval $(call backend_stage,8_global_route,$(SHARD_ROUTE)/7_tree_repair.odb))
$(eval $(call backend_stage,9_detail_route,$(SHARD_ROUTE)/8_global_route.odb))

# FINAL DATABASE
$(STAMPS)/shard-10_finish.stamp: $(SHARD_ROUTE)/9_detail_route.odb flow/shard/finish.tcl $(BACKEND_COMMON) FORCE
	$(call stamp)

$(SHARD_FINAL)/udr_shard.odb: $(STAMPS)/shard-10_finish.stamp
	$(call run_layout,$(SHARD_ROUTE),flow/shard/finish.tcl,10_finish,$(SHARD_ROUTE_ENV))

$(SHARD_FINAL_DEF) $(SHARD_FINAL)/udr_shard.v: $(SHARD_FINAL)/udr_shard.odb

# GDS
# The kit's cells are streamed in from their own GDS; the SRAMs have none and
# stay black boxes.
SHARD_GDS_INPUTS := $(PLATFORM_DIR)/KLayout/asap7.lyt \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/shard-gds.stamp: $(SHARD_FINAL_DEF) flow/shard/stream_gds.py FORCE
	$(call stamp)

$(SHARD_FINAL_GDS): $(STAMPS)/shard-gds.stamp
	$(PYTHON_EXE) flow/shard/stream_gds.py --def $(SHARD_FINAL_DEF) --out $@ \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	    $(addprefix --gds ,$(filter %.gds,$(SHARD_GDS_INPUTS))) >$(SHARD_FINAL)/gds.log 2>&1 \
	    || { tail -20 $(SHARD_FINAL)/gds.log; exit 1; }

# VIEWS OF THE ROUTED SHARD
# One session for the abstract and one for each corner's timing model, so
# that no corner's delays leak into another's view.
$(STAMPS)/shard-final-views.stamp: $(SHARD_FINAL)/udr_shard.odb flow/shard/final_views.tcl $(SHARD_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp)

$(SHARD_FINAL_LEF): $(STAMPS)/shard-final-views.stamp
	$(call run_layout,$(SHARD_ROUTE),flow/shard/final_views.tcl,views_lef,$(SHARD_ROUTE_ENV) VIEW=lef)

$(SHARD_FINAL)/udr_shard_%.lib: $(STAMPS)/shard-final-views.stamp
	$(call run_layout,$(SHARD_ROUTE),flow/shard/final_views.tcl,views_$*,$(SHARD_ROUTE_ENV) VIEW=$*)

# PICTURE
# Small enough for the README: 600 pixels wide and a reduced palette.
$(SHARD_FINAL)/udr_shard.png: $(SHARD_FINAL_DEF) scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$< \
	    PICTURE_PNG=$(@:.png=_full.png) PICTURE_POWER=0 PICTURE_WIDTH=600 \
	    openroad -exit -no_init scripts/layout_picture.tcl >$(@:.png=.log) 2>&1
	convert $(@:.png=_full.png) -colors 64 $@

# TARGETS
.PHONY: cts-shard route-shard gds-shard views-shard-final signoff-shard

cts-shard: $(SHARD_ROUTE)/7_tree_repair.odb
route-shard: $(SHARD_FINAL)/udr_shard.odb
gds-shard: $(SHARD_FINAL_GDS)
views-shard-final: $(SHARD_FINAL_LEF) $(SHARD_FINAL_LIBS)

signoff-shard: $(SHARD_FINAL_GDS) $(SHARD_FINAL_LEF)
	$(SIGNOFF_RUN) signoff/udr_shard.toml --out $(BUILD)/signoff/udr_shard
