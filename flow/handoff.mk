# HAND-OFF
# What chip integration takes of each build, gathered under build/handoff/NAME
# with a MANIFEST. Nothing here builds a layout or runs sign-off, so every
# source must already exist, and a missing one fails the target. Only the
# top's own abstract and timing models are written here, from its database.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/h-handoff
HANDOFF_ALLOW_STALE ?=

# BUILDS
HANDOFF_SHARD_frozen := $(BUILD)/udr_shard/final
HANDOFF_TOP_frozen := $(BUILD)/udr_shim/final
HANDOFF_SIGNOFF_frozen := $(BUILD)/signoff/udr_shard $(BUILD)/signoff/udr_shim
HANDOFF_KIT_frozen := $(PLATFORM_DIR)
HANDOFF_FLAT_frozen ?= $(BUILD)/checks/flat_timing

HANDOFF_SHARD_eco := $(BUILD)/udr_shard/eco
HANDOFF_TOP_eco := $(BUILD)/udr_shim/eco
HANDOFF_SIGNOFF_eco := $(BUILD)/signoff/udr_shard-eco $(BUILD)/signoff/udr_shim-eco
HANDOFF_KIT_eco := $(BUILD)/kit/asap7
# The ECO build's flat timing goes beside the frozen one's unless it is named.
HANDOFF_FLAT_eco ?= $(BUILD)/checks/flat_timing-eco

# CONTENTS
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_TIMING_REPORTS := setup hold max_slew max_capacitance max_fanout max_skew min_period min_pulse_width
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# $(call handoff_spef_files,LEVEL,SIGN-OFF FOLDER)
handoff_spef_files = $(foreach corner,SS TT FF,spef/$(1)_$(corner).spef=$(2)/parasitics/$(corner).spef)

# $(call handoff_signoff_files,LEVEL,SIGN-OFF FOLDER)
handoff_signoff_files = \
    reports/$(1)/report.json=$(2)/report.json \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF,$(foreach report,$(HANDOFF_TIMING_REPORTS), \
        reports/$(1)/timing/$(mode)/$(corner)/$(report).rpt=$(2)/timing/$(mode)/$(corner)/$(report).rpt))) \
    $(foreach net,VDD VSS,$(foreach kind,voltage.csv current.csv log, \
        reports/$(1)/ir/$(net).$(kind)=$(2)/ir/$(net).$(kind)))

# $(call handoff_flat_files,FOLDER)
handoff_flat_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF, \
    $(foreach suffix,.log .tsv _setup.rpt _hold.rpt _annotation.rpt, \
        reports/flat_timing/$(mode)_$(corner)$(suffix)=$(1)/$(mode)_$(corner)$(suffix))))

# $(call handoff_files,BUILD)
handoff_files = \
    gds/udr_shard.gds=$(HANDOFF_SHARD_$(1))/udr_shard.gds \
    gds/udr_shim.gds=$(HANDOFF_TOP_$(1))/udr_shim.gds \
    netlist/udr_shard.v=$(HANDOFF_SHARD_$(1))/udr_shard.v \
    netlist/udr_shim.v=$(HANDOFF_TOP_$(1))/udr_shim.v \
    shard/udr_shard.lef=$(HANDOFF_SHARD_$(1))/udr_shard.lef \
    $(foreach corner,$(HANDOFF_CORNERS),shard/udr_shard_$(corner).lib=$(HANDOFF_SHARD_$(1))/udr_shard_$(corner).lib) \
    block/udr_shim.lef=$(HANDOFF_WORK)/$(1)/udr_shim.lef \
    $(foreach corner,$(HANDOFF_CORNERS),block/udr_shim_$(corner).lib=$(HANDOFF_WORK)/$(1)/udr_shim_$(corner).lib) \
    $(foreach level,udr_shard udr_shim,$(foreach mode,$(HANDOFF_MODES),sdc/$(level).$(mode).sdc=constraints/$(level).$(mode).sdc)) \
    $(call handoff_spef_files,udr_shard,$(firstword $(HANDOFF_SIGNOFF_$(1)))) \
    $(call handoff_spef_files,udr_shim,$(lastword $(HANDOFF_SIGNOFF_$(1)))) \
    $(call handoff_signoff_files,udr_shard,$(firstword $(HANDOFF_SIGNOFF_$(1)))) \
    $(call handoff_signoff_files,udr_shim,$(lastword $(HANDOFF_SIGNOFF_$(1)))) \
    $(call handoff_flat_files,$(HANDOFF_FLAT_$(1)))

# $(call handoff_build,BUILD)
define handoff_build
HANDOFF_ENV_$(1) := PLATFORM_DIR=$(HANDOFF_KIT_$(1)) VIEWS=$(HANDOFF_WORK)/$(1) \
    TOP_ODB=$(HANDOFF_TOP_$(1))/udr_shim.odb SHARD_LEF=$(HANDOFF_SHARD_$(1))/udr_shard.lef \
    SDC=constraints/udr_shim.func.sdc

# VIEWS OF THE TOP
# The stamp lists its inputs without making them prerequisites, so the
# hand-off never starts a rebuild of the layout it ships.
$(HANDOFF_WORK)/$(1)/views.stamp: FORCE
	@$(STAMP) $$@ -s KIT=$(HANDOFF_KIT_$(1)) $(HANDOFF_TOP_$(1))/udr_shim.odb \
	    $(HANDOFF_SHARD_$(1))/udr_shard.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SHARD_$(1))/udr_shard_$(corner).lib) \
	    $(HANDOFF_KIT_$(1))/rcx_patterns.rules $(HANDOFF_KIT_$(1))/setRC.tcl \
	    constraints/udr_shim.func.sdc flow/handoff/views.tcl flow/common/settings.tcl

$(HANDOFF_WORK)/$(1)/udr_shim.lef: $(HANDOFF_WORK)/$(1)/views.stamp
	$$(call run_layout,$(HANDOFF_WORK)/$(1),flow/handoff/views.tcl,lef,$$(HANDOFF_ENV_$(1)) \
	    VIEW=lef SHARD_LIB=$(HANDOFF_SHARD_$(1))/udr_shard_ss.lib)

$(HANDOFF_WORK)/$(1)/udr_shim_%.lib: $(HANDOFF_WORK)/$(1)/views.stamp
	$$(call run_layout,$(HANDOFF_WORK)/$(1),flow/handoff/views.tcl,$$*,$$(HANDOFF_ENV_$(1)) \
	    VIEW=$$* SHARD_LIB=$(HANDOFF_SHARD_$(1))/udr_shard_$$*.lib)

# ASSEMBLY
handoff-$(1): $(HANDOFF_WORK)/$(1)/udr_shim.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/udr_shim_$(corner).lib)
	@echo "hand-off: assembling $(HANDOFF)/$(1)"
	@python3 flow/handoff/assemble.py --out $(HANDOFF)/$(1) --work $(HANDOFF_WORK)/$(1) \
	    --rules $(HANDOFF_KIT_$(1))/rcx_patterns.rules --flat $(HANDOFF_FLAT_$(1)) \
	    $(addprefix --signoff ,$(HANDOFF_SIGNOFF_$(1))) \
	    --judged $(firstword $(HANDOFF_SIGNOFF_$(1)))=$(HANDOFF_SHARD_$(1))/udr_shard.def \
	    --judged $(firstword $(HANDOFF_SIGNOFF_$(1)))=$(HANDOFF_SHARD_$(1))/udr_shard.gds \
	    --judged $(lastword $(HANDOFF_SIGNOFF_$(1)))=$(HANDOFF_TOP_$(1))/udr_shim.def \
	    --judged $(lastword $(HANDOFF_SIGNOFF_$(1)))=$(HANDOFF_TOP_$(1))/udr_shim.gds \
	    --made "block/udr_shim.lef=write_abstract_lef on $(HANDOFF_TOP_$(1))/udr_shim.odb" \
	    $(foreach corner,$(HANDOFF_CORNERS),--made "block/udr_shim_$(corner).lib=write_timing_model at $(call corner_name,$(corner)) on $(HANDOFF_TOP_$(1))/udr_shim.odb") \
	    $(if $(HANDOFF_ALLOW_STALE),--allow-stale) \
	    $(call handoff_files,$(1))
endef

$(foreach build,frozen eco,$(eval $(call handoff_build,$(build))))

.PHONY: handoff handoff-frozen handoff-eco

handoff: handoff-frozen handoff-eco
