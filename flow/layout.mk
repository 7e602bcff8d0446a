# LAYOUT
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it. A stage reruns when the content of its script, the shared
# scripts or its input changes.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SHARD_PLACE := $(BUILD)/udr_shard/place
SHARD_VIEWS := $(BUILD)/udr_shard/views
TOP_PLACE := $(BUILD)/udr_shim/place

SHARD_PLACED_DEF := $(SHARD_PLACE)/udr_shard.def
SHARD_PLACED_NETLIST := $(SHARD_PLACE)/udr_shard.v
SHARD_LEF := $(SHARD_VIEWS)/udr_shard.lef
SHARD_LIB_SS := $(SHARD_VIEWS)/udr_shard_ss.lib
SHARD_LIB_TT := $(SHARD_VIEWS)/udr_shard_tt.lib
SHARD_LIB_FF := $(SHARD_VIEWS)/udr_shard_ff.lib
TOP_PLACED_DEF := $(TOP_PLACE)/udr_shim.def

LAYOUT_COMMON := $(wildcard flow/common/*.tcl)
PLACE_STAGES := 1_floorplan 2_scan_swap 3_global_place 4_scan_stitch 5_detail_place
stage_script = flow/$(1)/$(subst $(firstword $(subst _, ,$(2)))_,,$(2)).tcl

SHARD_ENV := NETLIST=$(SHARD_NETLIST) SDC=$(SHARD_SDC)
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) NUM_SHARDS=$(NUM_SHARDS) \
    SHARD_LEF=$(SHARD_LEF) SHARD_LIB=$(SHARD_LIB_SS)

# $(call run_layout,RESULTS,SCRIPT,LOG NAME,ENVIRONMENT)
define run_layout
mkdir -p $(1)/logs
start=$$(date +%s); \
env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RESULTS=$(1) $(4) \
    $(PNR) -exit $(2) >$(1)/logs/$(3).log 2>&1 \
    || { tail -30 $(1)/logs/$(3).log; exit 1; }; \
echo "$(3) $$(( $$(date +%s) - start ))" >>$(1)/logs/times.txt
endef

# $(call place_stage,LEVEL,DIR,ENVIRONMENT,STAGE,INPUTS)
define place_stage
$(STAMPS)/$(1)-$(4).stamp: $(5) $(call stage_script,$(1),$(4)) $(LAYOUT_COMMON) FORCE
	$$(call stamp)

$(2)/$(4).odb: $(STAMPS)/$(1)-$(4).stamp
	$$(call run_layout,$(2),$(call stage_script,$(1),$(4)),$(4),$(3))
endef

# SHARD
# SHARD_PIN_RECORD names the frozen outline record for a build whose shard
# must keep the freeze's pins. The pins are then set back to their recorded
# places as soon as the floorplan has placed them, ahead of the cells.
SHARD_PIN_RECORD ?=
ifeq ($(SHARD_PIN_RECORD),)
$(eval $(call place_stage,shard,$(SHARD_PLACE),$(SHARD_ENV),1_floorplan,$(SHARD_NETLIST) $(SHARD_SDC) flow/shard/power.tcl))
else
$(STAMPS)/shard-1_floorplan.stamp: $(SHARD_NETLIST) $(SHARD_SDC) flow/shard/power.tcl flow/shard/floorplan.tcl \
        flow/shard/frozen_pins.tcl $(SHARD_PIN_RECORD) $(LAYOUT_COMMON) FORCE
	$(call stamp)

$(SHARD_PLACE)/1_floorplan.odb: $(STAMPS)/shard-1_floorplan.stamp
	$(call run_layout,$(SHARD_PLACE),flow/shard/floorplan.tcl,1_floorplan,$(SHARD_ENV))
	$(call run_layout,$(SHARD_PLACE),flow/shard/frozen_pins.tcl,1_frozen_pins,$(SHARD_ENV) PIN_RECORD=$(SHARD_PIN_RECORD))
endif
$(eval $(call place_stage,shard,$(SHARD_PLACE),$(SHARD_ENV),2_scan_swap,$(SHARD_PLACE)/1_floorplan.odb))
$(eval $(call place_stage,shard,$(SHARD_PLACE),$(SHARD_ENV),3_global_place,$(SHARD_PLACE)/2_scan_swap.odb))
$(eval $(call place_stage,shard,$(SHARD_PLACE),$(SHARD_ENV),4_scan_stitch,$(SHARD_PLACE)/3_global_place.odb))
$(eval $(call place_stage,shard,$(SHARD_PLACE),$(SHARD_ENV),5_detail_place,$(SHARD_PLACE)/4_scan_stitch.odb))

$(SHARD_PLACED_DEF) $(SHARD_PLACED_NETLIST): $(SHARD_PLACE)/5_detail_place.odb

$(SHARD_PLACE)/placed_metrics.json: $(SHARD_PLACE)/5_detail_place.odb flow/shard/report.tcl $(LAYOUT_COMMON)
	$(call run_layout,$(SHARD_PLACE),flow/shard/report.tcl,6_report,$(SHARD_ENV))

# SHARD VIEWS
# The abstract and each corner's timing model come from sessions of their
# own, so that no corner's delays leak into another's view.
$(SHARD_LEF): $(SHARD_PLACE)/5_detail_place.odb flow/shard/views.tcl
	$(call run_layout,$(SHARD_PLACE),flow/shard/views.tcl,views_lef,$(SHARD_ENV) VIEWS=$(SHARD_VIEWS) VIEW=lef)

$(SHARD_LIB_SS): $(SHARD_PLACE)/5_detail_place.odb flow/shard/views.tcl
	$(call run_layout,$(SHARD_PLACE),flow/shard/views.tcl,views_ss,$(SHARD_ENV) VIEWS=$(SHARD_VIEWS) VIEW=ss)

$(SHARD_LIB_FF): $(SHARD_PLACE)/5_detail_place.odb flow/shard/views.tcl
	$(call run_layout,$(SHARD_PLACE),flow/shard/views.tcl,views_ff,$(SHARD_ENV) VIEWS=$(SHARD_VIEWS) VIEW=ff)

$(SHARD_LIB_TT): $(SHARD_PLACE)/5_detail_place.odb flow/shard/views.tcl
	$(call run_layout,$(SHARD_PLACE),flow/shard/views.tcl,views_tt,$(SHARD_ENV) VIEWS=$(SHARD_VIEWS) VIEW=tt)

# TOP
$(eval $(call place_stage,top,$(TOP_PLACE),$(TOP_ENV),1_floorplan,$(TOP_NETLIST) $(TOP_SDC) $(SHARD_LEF) $(SHARD_LIB_SS) flow/top/power.tcl))
$(eval $(call place_stage,top,$(TOP_PLACE),$(TOP_ENV),2_scan_swap,$(TOP_PLACE)/1_floorplan.odb))
$(eval $(call place_stage,top,$(TOP_PLACE),$(TOP_ENV),3_global_place,$(TOP_PLACE)/2_scan_swap.odb))
$(eval $(call place_stage,top,$(TOP_PLACE),$(TOP_ENV),4_scan_stitch,$(TOP_PLACE)/3_global_place.odb))
$(eval $(call place_stage,top,$(TOP_PLACE),$(TOP_ENV),5_detail_place,$(TOP_PLACE)/4_scan_stitch.odb))

$(TOP_PLACED_DEF): $(TOP_PLACE)/5_detail_place.odb

$(TOP_PLACE)/placed_metrics.json: $(TOP_PLACE)/5_detail_place.odb flow/top/report.tcl $(LAYOUT_COMMON)
	$(call run_layout,$(TOP_PLACE),flow/top/report.tcl,6_report,$(TOP_ENV))

# TARGETS
.PHONY: floorplan-shard place-shard views-shard floorplan-top place-top check-floorplan pictures

floorplan-shard: $(SHARD_PLACE)/1_floorplan.odb
place-shard: $(SHARD_PLACE)/placed_metrics.json
views-shard: $(SHARD_LEF) $(SHARD_LIB_SS) $(SHARD_LIB_TT) $(SHARD_LIB_FF)
floorplan-top: $(TOP_PLACE)/1_floorplan.odb
place-top: $(TOP_PLACE)/placed_metrics.json

# FLOORPLAN CHECK
check-floorplan: $(SHARD_PLACED_DEF) $(TOP_PLACED_DEF) $(SHARD_LEF)
	status=0; \
	python3 scripts/check_floorplan.py --level shard --lef-dir $(PLATFORM_DIR)/lef \
	    $(SHARD_PLACED_DEF) || status=1; \
	python3 scripts/check_floorplan.py --level top --lef-dir $(PLATFORM_DIR)/lef \
	    --shard-lef $(SHARD_LEF) --shards $(NUM_SHARDS) $(TOP_PLACED_DEF) || status=1; \
	exit $$status

# PICTURES
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# $(call layout_picture,DEF,PNG,EXTRA LEFS,SHOW POWER)
define layout_picture
env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(3)" PICTURE_DEF=$(1) \
    PICTURE_PNG=$(2) PICTURE_POWER=$(4) PICTURE_WIDTH=1200 \
    openroad -exit -no_init scripts/layout_picture.tcl >$(2:.png=.log) 2>&1
endef

$(SHARD_PLACE)/udr_shard.png: $(SHARD_PLACED_DEF) scripts/layout_picture.tcl
	$(call layout_picture,$<,$@,,0)

$(TOP_PLACE)/udr_shim.png: $(TOP_PLACED_DEF) $(SHARD_LEF) scripts/layout_picture.tcl
	$(call layout_picture,$<,$@,$(SHARD_LEF),0)

pictures: $(SHARD_PLACE)/udr_shard.png $(TOP_PLACE)/udr_shim.png
