# REVISION C
# A metal-only change of function on revision B's final databases. Each
# level's patch rewires spare cells; the held route then lays wires for the
# new and reconnected nets only, trims the dead branches of nets that lost a
# pin, and keeps every other wire. The shard goes first, and the top reads
# its abstract, timing models and GDS.
SHARD_REVC := $(BUILD)/udr_shard/revc
SHARD_REVC_WORK := $(BUILD)/udr_shard/revc-work
SHARD_REVC_VIEWS := $(SHARD_REVC)/udr_shard.lef $(foreach corner,ss tt ff,$(SHARD_REVC)/udr_shard_$(corner).lib)
TOP_REVC := $(BUILD)/udr_shim/revc
TOP_REVC_WORK := $(BUILD)/udr_shim/revc-work

REVC_COMMON := $(GRADE_COMMON) flow/revc/patch.tcl
REVC_ROUTE := flow/revc/held_route.tcl scripts/held_route.py $(wildcard tools/hooks/held_route_*.tcl)

SHARD_REVC_ENV := PLATFORM_DIR=$(ECO_PLATFORM) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) LEVEL=udr_shard \
    SDC=$(SHARD_SDC) REVISION_B=$(SHARD_REVB) ECO=$(SHARD_REVC)
TOP_REVC_ENV := PLATFORM_DIR=$(ECO_PLATFORM) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) LEVEL=udr_shim \
    SDC=$(TOP_SDC) NUM_SHARDS=$(NUM_SHARDS) REVISION_B=$(TOP_REVB) ECO=$(TOP_REVC) \
    SHARD_LEF=$(SHARD_REVC)/udr_shard.lef SHARD_LIB=$(SHARD_REVC)/udr_shard_ss.lib \
    SHARD_LIB_TT=$(SHARD_REVC)/udr_shard_tt.lib SHARD_LIB_FF=$(SHARD_REVC)/udr_shard_ff.lib

# SHARD
$(STAMPS)/revc-shard-patch.stamp: $(SHARD_REVB)/udr_shard.odb $(SHARD_REVB)/udr_shard.spef flow/revc/udr_shard.tcl \
        $(SHARD_GRADE_BASE) $(REVC_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(SHARD_REVC_WORK)/1_patch.odb: $(STAMPS)/revc-shard-patch.stamp
	$(call run_layout,$(SHARD_REVC_WORK),flow/revc/patch.tcl,1_patch,$(SHARD_REVC_ENV))

$(STAMPS)/revc-shard-route.stamp: $(SHARD_REVC_WORK)/1_patch.odb $(REVC_ROUTE) $(SHARD_GRADE_BASE) \
        $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(SHARD_REVC_WORK)/2_route.odb: $(STAMPS)/revc-shard-route.stamp
	$(call run_layout,$(SHARD_REVC_WORK),flow/revc/held_route.tcl,2_route,$(SHARD_REVC_ENV))

$(STAMPS)/revc-shard-finish.stamp: $(SHARD_REVC_WORK)/2_route.odb flow/revc/finish.tcl $(SHARD_GRADE_BASE) \
        $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(SHARD_REVC)/udr_shard.odb: $(STAMPS)/revc-shard-finish.stamp
	$(call run_layout,$(SHARD_REVC_WORK),flow/revc/finish.tcl,3_finish,$(SHARD_REVC_ENV))

$(SHARD_REVC)/udr_shard.def $(SHARD_REVC)/udr_shard.v $(SHARD_REVC)/udr_shard.spef: $(SHARD_REVC)/udr_shard.odb

$(STAMPS)/revc-shard-views.stamp: $(SHARD_REVC)/udr_shard.odb flow/shard/final_views.tcl flow/eco/views.tcl \
        flow/eco/timing_model.tcl flow/eco/hold_arcs.py $(SHARD_SDC) $(LAYOUT_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS) -s HOLD_ARCS=1)

$(SHARD_REVC)/udr_shard.lef: $(STAMPS)/revc-shard-views.stamp
	$(call run_layout,$(SHARD_REVC_WORK),flow/shard/final_views.tcl,views_lef,$(SHARD_REVC_ENV) FINAL=$(SHARD_REVC) VIEW=lef)

$(SHARD_REVC)/udr_shard_%.lib: $(STAMPS)/revc-shard-views.stamp
	$(call run_layout,$(SHARD_REVC_WORK),flow/eco/views.tcl,views_$*,$(SHARD_REVC_ENV) VIEW=$* HOLD_ARCS=1)

$(STAMPS)/revc-shard-gds.stamp: $(SHARD_REVC)/udr_shard.def flow/shard/stream_gds.py FORCE
	$(call stamp)

$(SHARD_REVC)/udr_shard.gds: $(STAMPS)/revc-shard-gds.stamp
	$(PYTHON_EXE) flow/shard/stream_gds.py --def $(SHARD_REVC)/udr_shard.def --out $@ \
	    --lyt $(ECO_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(ECO_LEFS)) \
	    $(addprefix --gds ,$(ECO_CELL_GDS)) >$(SHARD_REVC)/gds.log 2>&1 \
	    || { tail -20 $(SHARD_REVC)/gds.log; exit 1; }

# TOP
TOP_REVC_BASE := flow/top/backend.tcl $(TOP_SDC) $(SHARD_REVC_VIEWS) $(wildcard tools/hooks/*.tcl)

$(STAMPS)/revc-top-patch.stamp: $(TOP_REVB)/udr_shim.odb $(TOP_REVB)/udr_shim.spef flow/revc/udr_shim.tcl \
        $(TOP_REVC_BASE) $(REVC_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(TOP_REVC_WORK)/1_patch.odb: $(STAMPS)/revc-top-patch.stamp
	$(call run_layout,$(TOP_REVC_WORK),flow/revc/patch.tcl,1_patch,$(TOP_REVC_ENV))

$(STAMPS)/revc-top-route.stamp: $(TOP_REVC_WORK)/1_patch.odb $(REVC_ROUTE) $(TOP_REVC_BASE) \
        $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(TOP_REVC_WORK)/2_route.odb: $(STAMPS)/revc-top-route.stamp
	$(call run_layout,$(TOP_REVC_WORK),flow/revc/held_route.tcl,2_route,$(TOP_REVC_ENV))

$(STAMPS)/revc-top-finish.stamp: $(TOP_REVC_WORK)/2_route.odb flow/revc/finish.tcl $(TOP_REVC_BASE) \
        $(GRADE_COMMON) $(ECO_KIT_FILES) FORCE
	$(call stamp,-s PERIOD=$(GRADE_PERIOD_PS))

$(TOP_REVC)/udr_shim.odb: $(STAMPS)/revc-top-finish.stamp
	$(call run_layout,$(TOP_REVC_WORK),flow/revc/finish.tcl,3_finish,$(TOP_REVC_ENV))

$(TOP_REVC)/udr_shim.def $(TOP_REVC)/udr_shim.v $(TOP_REVC)/udr_shim.spef: $(TOP_REVC)/udr_shim.odb

$(STAMPS)/revc-top-gds.stamp: $(TOP_REVC)/udr_shim.def $(SHARD_REVC)/udr_shard.gds $(SHARD_REVC)/udr_shard.lef \
        flow/top/stream_gds.py FORCE
	$(call stamp)

$(TOP_REVC)/udr_shim.gds: $(STAMPS)/revc-top-gds.stamp
	$(PYTHON_EXE) flow/top/stream_gds.py --def $(TOP_REVC)/udr_shim.def --out $@ \
	    --lyt $(ECO_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ECO_LEFS) $(SHARD_REVC)/udr_shard.lef) \
	    $(addprefix --gds ,$(ECO_CELL_GDS)) \
	    --block $(SHARD_REVC)/udr_shard.gds >$(TOP_REVC)/gds.log 2>&1 \
	    || { tail -20 $(TOP_REVC)/gds.log; exit 1; }

# TARGETS
.PHONY: revc-shard revc-top gds-revc revc-patch-shard revc-patch-top

revc-patch-shard: $(SHARD_REVC_WORK)/1_patch.odb
revc-patch-top: $(TOP_REVC_WORK)/1_patch.odb
revc-shard: $(SHARD_REVC)/udr_shard.gds $(SHARD_REVC_VIEWS)
revc-top: $(TOP_REVC)/udr_shim.odb
gds-revc: $(SHARD_REVC)/udr_shard.gds $(TOP_REVC)/udr_shim.gds

# SLACK AT THE CHANGE
# Every endpoint in the fan-out of the changed nets, and the worst paths of
# the level, read on revision B and on revision C with their final wires.
REVC_SLACK := $(BUILD)/checks/revc/slack

# $(call revc_slack,LEVEL,REVISION,FOLDER,ENVIRONMENT,CHANGED)
define revc_slack
	env $(4) PLATFORM_DIR=$(ECO_PLATFORM) THREADS=$(THREADS) RESULTS=$(REVC_SLACK) \
	    DATABASE=$(3)/$(1).odb PARASITICS=$(3)/$(1).spef CHANGED_NETS=$(5) REPORT=$(REVC_SLACK)/$(1)_$(2).txt \
	    $(PNR) -exit flow/revc/endpoints.tcl >$(REVC_SLACK)/logs/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(REVC_SLACK)/logs/$(1)_$(2).log; exit 1; }
endef

.PHONY: revc-slack

revc-slack: $(SHARD_REVC)/udr_shard.odb $(TOP_REVC)/udr_shim.odb
	rm -rf $(REVC_SLACK)
	mkdir -p $(REVC_SLACK)/logs
	$(call revc_slack,udr_shard,revb,$(SHARD_REVB),$(SHARD_REVC_ENV),$(SHARD_REVC_WORK)/route_nets.txt)
	$(call revc_slack,udr_shard,revc,$(SHARD_REVC),$(SHARD_REVC_ENV),$(SHARD_REVC_WORK)/route_nets.txt)
	$(call revc_slack,udr_shim,revb,$(TOP_REVB),$(TOP_REVB_ENV),$(TOP_REVC_WORK)/route_nets.txt)
	$(call revc_slack,udr_shim,revc,$(TOP_REVC),$(TOP_REVC_ENV),$(TOP_REVC_WORK)/route_nets.txt)
	for level in udr_shard udr_shim; do \
	    python3 scripts/slack_compare.py --before $(REVC_SLACK)/$${level}_revb.txt \
	        --after $(REVC_SLACK)/$${level}_revc.txt | tee $(REVC_SLACK)/$${level}.txt || exit 1; \
	done
