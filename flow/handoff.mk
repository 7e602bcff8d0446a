# HAND-OFF
# What chip integration takes of each build, gathered under build/handoff/NAME
# with a MANIFEST. Nothing here builds a layout or runs sign-off, so every
# source must already exist, and a missing one fails the target. Only the
# top's abstract, the timing models of both levels and the plain constraints
# are written here, and the timing models and constraints are checked against
# the signed-off layouts.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/h-handoff
HANDOFF_ALLOW_STALE ?=

# BUILDS
HANDOFF_SHARD_frozen := $(BUILD)/udr_shard/final
HANDOFF_TOP_frozen := $(BUILD)/udr_shim/final
HANDOFF_SIGNOFF_frozen := $(BUILD)/signoff/udr_shard $(BUILD)/signoff/udr_shim
HANDOFF_KIT_frozen := $(PLATFORM_DIR)
HANDOFF_FLAT_frozen ?= $(BUILD)/checks/flat_timing
HANDOFF_SDC_ENV_frozen :=

HANDOFF_SHARD_eco := $(BUILD)/udr_shard/eco
HANDOFF_TOP_eco := $(BUILD)/udr_shim/eco
HANDOFF_SIGNOFF_eco := $(BUILD)/signoff/udr_shard-eco $(BUILD)/signoff/udr_shim-eco
HANDOFF_KIT_eco := $(BUILD)/kit/asap7
# The ECO build's flat timing goes beside the frozen one's unless it is named.
HANDOFF_FLAT_eco ?= $(BUILD)/checks/flat_timing-eco
HANDOFF_SDC_ENV_eco :=

HANDOFF_SHARD_900 := $(BUILD)/udr_shard/grade900
HANDOFF_TOP_900 := $(BUILD)/udr_shim/grade900
# The grade's sign-off folders are the ones that its checks read.
HANDOFF_SIGNOFF_900 := $(GRADE_SHARD_SIGNOFF) $(GRADE_TOP_SIGNOFF)
HANDOFF_KIT_900 := $(BUILD)/kit/asap7
HANDOFF_FLAT_900 ?= $(BUILD)/checks/flat_timing-grade
HANDOFF_SDC_ENV_900 := CLK_PERIOD_PS=1111
HANDOFF_SPARES_900 := $(BUILD)/checks/spares-grade

HANDOFF_SHARD_revb := $(BUILD)/udr_shard/revb
HANDOFF_TOP_revb := $(BUILD)/udr_shim/revb
HANDOFF_SIGNOFF_revb := $(BUILD)/signoff/udr_shard-900b $(BUILD)/signoff/udr_shim-900b
HANDOFF_KIT_revb := $(BUILD)/kit/asap7
HANDOFF_FLAT_revb ?= $(BUILD)/checks/revb/flat_timing-grade
HANDOFF_SDC_ENV_revb := CLK_PERIOD_PS=1111
HANDOFF_SPARES_revb := $(BUILD)/checks/spares-revb

HANDOFF_SHARD_revc := $(BUILD)/udr_shard/revc
HANDOFF_TOP_revc := $(BUILD)/udr_shim/revc
HANDOFF_SIGNOFF_revc := $(BUILD)/signoff/udr_shard-900c $(BUILD)/signoff/udr_shim-900c
HANDOFF_KIT_revc := $(BUILD)/kit/asap7
HANDOFF_FLAT_revc ?= $(BUILD)/checks/revc/flat_timing-grade
HANDOFF_SDC_ENV_revc := CLK_PERIOD_PS=1111
HANDOFF_SPARES_revc := $(BUILD)/checks/spares-revc

# CONTENTS
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_TIMING_REPORTS := setup hold max_slew max_capacitance max_fanout max_skew min_period min_pulse_width
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
HANDOFF_LEVELS := udr_shard udr_shim
# The constraints are checked where sign-off checks timing, at SS and FF.
HANDOFF_CHECK_CORNERS := SS FF
# Flat timing with the plain constraints must equal that with the sign-off
# helper within this limit, and a block's model may be optimistic by at most
# the second one.
HANDOFF_SDC_LIMIT_PS := 1
HANDOFF_MODEL_LIMIT_PS := 5
# The top bounds the wire from each reset port to its synchronizer by a
# maximum delay that ignores clock latency, which no setup arc of a model can
# carry, so those two ports are left out of the model check.
HANDOFF_MODEL_SKIP := udr_shim:rst_n udr_shim:presetn
# Each model is checked at its own corner, TT included.
HANDOFF_MODEL_CORNERS := $(call corner_name,$(HANDOFF_CORNERS))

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

# $(call handoff_models,BUILD): the timing models written for the chip, and
# $(call handoff_record_models,BUILD): the shard models that the top was
# built and signed off with, each as LEVEL.CORNER[.top_signoff]=LIBERTY.
handoff_models = $(foreach corner,$(HANDOFF_CORNERS), \
    udr_shard.$(call corner_name,$(corner))=$(HANDOFF_WORK)/$(1)/shard/udr_shard_$(corner).lib \
    udr_shim.$(call corner_name,$(corner))=$(HANDOFF_WORK)/$(1)/udr_shim_$(corner).lib)
handoff_record_models = $(foreach corner,$(HANDOFF_CORNERS), \
    udr_shard.$(call corner_name,$(corner)).top_signoff=$(HANDOFF_SHARD_$(1))/udr_shard_$(corner).lib)

# $(call handoff_sources,LABEL=FILE...)
handoff_sources = $(foreach entry,$(1),$(lastword $(subst =, ,$(entry))))

# $(call handoff_unchecked,BUILD): shipped Liberty files that no model check
# reads, which fails the check
handoff_unchecked = $(strip $(filter-out $(call handoff_sources,$(call handoff_models,$(1)) \
    $(call handoff_record_models,$(1))),$(call handoff_sources,$(filter %.lib,$(call handoff_files,$(1))))))

# $(call handoff_files,BUILD)
handoff_files = \
    gds/udr_shard.gds=$(HANDOFF_SHARD_$(1))/udr_shard.gds \
    gds/udr_shim.gds=$(HANDOFF_TOP_$(1))/udr_shim.gds \
    netlist/udr_shard.v=$(HANDOFF_SHARD_$(1))/udr_shard.v \
    netlist/udr_shim.v=$(HANDOFF_TOP_$(1))/udr_shim.v \
    shard/udr_shard.lef=$(HANDOFF_SHARD_$(1))/udr_shard.lef \
    $(foreach corner,$(HANDOFF_CORNERS),shard/udr_shard_$(corner).lib=$(HANDOFF_WORK)/$(1)/shard/udr_shard_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),shard/top_signoff/udr_shard_$(corner).lib=$(HANDOFF_SHARD_$(1))/udr_shard_$(corner).lib) \
    block/udr_shim.lef=$(HANDOFF_WORK)/$(1)/udr_shim.lef \
    $(foreach corner,$(HANDOFF_CORNERS),block/udr_shim_$(corner).lib=$(HANDOFF_WORK)/$(1)/udr_shim_$(corner).lib) \
    $(foreach level,udr_shard udr_shim,$(foreach mode,$(HANDOFF_MODES),sdc/$(level).$(mode).sdc=constraints/$(level).$(mode).sdc)) \
    $(call handoff_spef_files,udr_shard,$(firstword $(HANDOFF_SIGNOFF_$(1)))) \
    $(call handoff_spef_files,udr_shim,$(lastword $(HANDOFF_SIGNOFF_$(1)))) \
    $(call handoff_signoff_files,udr_shard,$(firstword $(HANDOFF_SIGNOFF_$(1)))) \
    $(call handoff_signoff_files,udr_shim,$(lastword $(HANDOFF_SIGNOFF_$(1)))) \
    $(call handoff_flat_files,$(HANDOFF_FLAT_$(1))) \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF, \
        sdc/plain/$(level).$(mode).$(corner).sdc=$(HANDOFF_WORK)/$(1)/sdc/$(level).$(mode).$(corner).sdc))) \
    reports/sdc_check.txt=$(HANDOFF_WORK)/$(1)/sdc/check.txt \
    reports/model_check.txt=$(HANDOFF_WORK)/$(1)/models/check.txt \
    $(foreach level,$(HANDOFF_LEVELS),scan/$(level).chains=$(HANDOFF_WORK)/$(1)/scan/$(level).chains) \
    reports/chain_check.txt=$(HANDOFF_WORK)/$(1)/scan/check.txt \
    $(if $(HANDOFF_SPARES_$(1)),$(foreach level,$(HANDOFF_LEVELS), \
        spares/$(level).spares.csv=$(HANDOFF_SPARES_$(1))/$(level).spares.csv \
        reports/$(level).spares.txt=$(HANDOFF_SPARES_$(1))/$(level).spares.txt))

# $(call handoff_session,SCRIPT,LOG,ENVIRONMENT): one timing session.
handoff_session = env $(3) $(PNR) -threads $(THREADS) -exit $(1) >$(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call handoff_build,BUILD)
define handoff_build
HANDOFF_SHARD_ENV_$(1) := PLATFORM_DIR=$(HANDOFF_KIT_$(1)) VIEWS=$(HANDOFF_WORK)/$(1)/shard LEVEL=udr_shard \
    ODB=$(HANDOFF_SHARD_$(1))/udr_shard.odb SDC=constraints/udr_shard.func.sdc \
    SPEF_DIR=$(firstword $(HANDOFF_SIGNOFF_$(1)))/parasitics $(HANDOFF_SDC_ENV_$(1))
HANDOFF_ENV_$(1) := PLATFORM_DIR=$(HANDOFF_KIT_$(1)) VIEWS=$(HANDOFF_WORK)/$(1) LEVEL=udr_shim \
    ODB=$(HANDOFF_TOP_$(1))/udr_shim.odb \
    SHARD_LEF=$(HANDOFF_SHARD_$(1))/udr_shard.lef SDC=constraints/udr_shim.func.sdc \
    SPEF_DIR=$(lastword $(HANDOFF_SIGNOFF_$(1)))/parasitics $(HANDOFF_SDC_ENV_$(1))
HANDOFF_TIMING_ENV_$(1) := PLATFORM_DIR=$(HANDOFF_KIT_$(1)) SHARD_SIGNOFF=$(firstword $(HANDOFF_SIGNOFF_$(1))) \
    TOP_SIGNOFF=$(lastword $(HANDOFF_SIGNOFF_$(1)))

# VIEWS
# The timing models of both levels are written again on sign-off's
# extraction, the top's with the shard's new model of its corner. The shard
# models that the top was built and signed off with are shipped beside them.
# The stamp lists its inputs without making them prerequisites, so the
# hand-off never starts a rebuild of the layout it ships.
$(HANDOFF_WORK)/$(1)/views.stamp: FORCE
	@$(STAMP) $$@ -s KIT=$(HANDOFF_KIT_$(1)) $(HANDOFF_TOP_$(1))/udr_shim.odb $(HANDOFF_SHARD_$(1))/udr_shard.odb \
	    $(HANDOFF_SHARD_$(1))/udr_shard.lef \
	    $(foreach folder,$(HANDOFF_SIGNOFF_$(1)),$(foreach corner,SS TT FF,$(folder)/parasitics/$(corner).spef)) \
	    $(HANDOFF_KIT_$(1))/setRC.tcl -s "ENV=$(HANDOFF_SDC_ENV_$(1))" \
	    constraints/udr_shard.func.sdc constraints/udr_shim.func.sdc flow/handoff/views.tcl \
	    flow/common/settings.tcl flow/eco/timing_model.tcl flow/eco/hold_arcs.py

$(HANDOFF_WORK)/$(1)/shard/udr_shard_%.lib: $(HANDOFF_WORK)/$(1)/views.stamp
	$$(call run_layout,$(HANDOFF_WORK)/$(1),flow/handoff/views.tcl,shard_$$*,$$(HANDOFF_SHARD_ENV_$(1)) VIEW=$$*)

$(HANDOFF_WORK)/$(1)/udr_shim.lef: $(HANDOFF_WORK)/$(1)/views.stamp
	$$(call run_layout,$(HANDOFF_WORK)/$(1),flow/handoff/views.tcl,lef,$$(HANDOFF_ENV_$(1)) \
	    VIEW=lef SHARD_LIB=$(HANDOFF_SHARD_$(1))/udr_shard_ss.lib)

$(HANDOFF_WORK)/$(1)/udr_shim_%.lib: $(HANDOFF_WORK)/$(1)/views.stamp $(HANDOFF_WORK)/$(1)/shard/udr_shard_%.lib
	$$(call run_layout,$(HANDOFF_WORK)/$(1),flow/handoff/views.tcl,$$*,$$(HANDOFF_ENV_$(1)) \
	    VIEW=$$* SHARD_LIB=$(HANDOFF_WORK)/$(1)/shard/udr_shard_$$*.lib)

# PLAIN CONSTRAINTS
# Every level and mode at every corner, with the port budgets' reference
# registers resolved on the signed-off layout. Then the same timing with the
# plain files, across the hierarchy for the top, at the checked corners.
$(HANDOFF_WORK)/$(1)/sdc.stamp: FORCE
	@$(STAMP) $$@ -s KIT=$(HANDOFF_KIT_$(1)) -s "ENV=$(HANDOFF_SDC_ENV_$(1))" -s LIMIT=$(HANDOFF_SDC_LIMIT_PS) \
	    $(foreach folder,$(HANDOFF_SIGNOFF_$(1)),$(folder)/layout/final.v \
	        $(foreach corner,SS TT FF,$(folder)/parasitics/$(corner).spef)) \
	    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) \
	    $(foreach flat,$(HANDOFF_CHECK_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_FLAT_$(1))/$(mode)_$(flat).tsv)) \
	    flow/handoff/timing_session.tcl flow/handoff/resolve_sdc.tcl flow/handoff/check_sdc.tcl \
	    flow/handoff/compare_slacks.py

$(HANDOFF_WORK)/$(1)/sdc/check.txt: $(HANDOFF_WORK)/$(1)/sdc.stamp
	rm -rf $$(@D)
	mkdir -p $$(@D)/logs
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in SS TT FF; do \
	    $$(call handoff_session,flow/handoff/resolve_sdc.tcl,$$(@D)/logs/resolve_$$$$level.$$$$mode.$$$$corner.log, \
	        $$(HANDOFF_TIMING_ENV_$(1)) $(HANDOFF_SDC_ENV_$(1)) LEVEL=$$$$level MODE=$$$$mode CORNER=$$$$corner \
	        SDC=constraints/$$$$level.$$$$mode.sdc WORK=$$(@D)/work OUT=$$(@D)); \
	done; done; done
	for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
	    name=$$$$level.$$$$mode.$$$$corner; \
	    $$(call handoff_session,flow/handoff/check_sdc.tcl,$$(@D)/logs/check_$$$$name.log, \
	        $$(HANDOFF_TIMING_ENV_$(1)) LEVEL=$$$$level CORNER=$$$$corner WORK=$$(@D)/work SDC=$$(@D)/$$$$name.sdc \
	        REFERENCE=$$(@D)/work/$$$$name.reference.tsv SLACKS=$$(@D)/work/$$$$name.plain.tsv); \
	done; done; done
	python3 flow/handoff/compare_slacks.py sdc --limit $(HANDOFF_SDC_LIMIT_PS) --report $$@.partial \
	    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	        $(level).$(mode).$(corner)=$$(@D)/work/$(level).$(mode).$(corner).reference.tsv:$$(@D)/work/$(level).$(mode).$(corner).plain.tsv))) \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
	        --flat udr_shim.$(mode).$(corner)=$(HANDOFF_FLAT_$(1))/$(mode)_$(corner).tsv))
	mv $$@.partial $$@

# BLOCK MODELS
# Every timing model that the hand-off ships is timed at its own corner
# against its block, under the block's plain functional constraints: the
# shard alone, and the top across the hierarchy. The shard models of the
# top's sign-off are that run's record and can't be written again, so what
# they have over the limit is reported and not judged.
$(HANDOFF_WORK)/$(1)/models.stamp: FORCE
	@$(STAMP) $$@ -s LIMIT=$(HANDOFF_MODEL_LIMIT_PS) -s "SKIP=$(HANDOFF_MODEL_SKIP)" \
	    -s "CORNERS=$(HANDOFF_MODEL_CORNERS)" $(call handoff_sources,$(call handoff_record_models,$(1))) \
	    flow/handoff/timing_session.tcl flow/handoff/model_check.tcl flow/handoff/compare_slacks.py

$(HANDOFF_WORK)/$(1)/models/check.txt: $(HANDOFF_WORK)/$(1)/models.stamp $(HANDOFF_WORK)/$(1)/sdc/check.txt \
        $(call handoff_sources,$(call handoff_models,$(1)))
	@test -z "$(call handoff_unchecked,$(1))" || { echo "model check: no check for $(call handoff_unchecked,$(1))"; exit 1; }
	rm -rf $$(@D)
	mkdir -p $$(@D)/logs
	for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_MODEL_CORNERS); do \
	    name=$$$$level.$$$$corner; \
	    $$(call handoff_session,flow/handoff/model_check.tcl,$$(@D)/logs/$$$$name.block.log, \
	        $$(HANDOFF_TIMING_ENV_$(1)) LEVEL=$$$$level CORNER=$$$$corner VIEW=block WORK=$$(@D)/work \
	        SDC=$(HANDOFF_WORK)/$(1)/sdc/$$$$level.func.$$$$corner.sdc SLACKS=$$(@D)/work/$$$$name.block.tsv); \
	done; done
	for model in $(call handoff_models,$(1)) $(call handoff_record_models,$(1)); do \
	    name=$$$${model%%=*}; level=$$$${name%%.*}; corner=$$$$(echo $$$$name | cut -d. -f2); \
	    $$(call handoff_session,flow/handoff/model_check.tcl,$$(@D)/logs/$$$$name.model.log, \
	        $$(HANDOFF_TIMING_ENV_$(1)) LEVEL=$$$$level CORNER=$$$$corner VIEW=model MODEL=$$$${model#*=} \
	        WORK=$$(@D)/work SDC=$(HANDOFF_WORK)/$(1)/sdc/$$$$level.func.$$$$corner.sdc \
	        SLACKS=$$(@D)/work/$$$$name.model.tsv); \
	done
	python3 flow/handoff/compare_slacks.py model --limit $(HANDOFF_MODEL_LIMIT_PS) --report $$@.partial \
	    $(addprefix --skip ,$(HANDOFF_MODEL_SKIP)) \
	    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_MODEL_CORNERS), \
	        $(level).$(corner)=$$(@D)/work/$(level).$(corner).block.tsv:$$(@D)/work/$(level).$(corner).model.tsv)) \
	    $(foreach corner,$(HANDOFF_MODEL_CORNERS),--record udr_shard.$(corner).top_signoff=$$(@D)/work/udr_shard.$(corner).block.tsv:$$(@D)/work/udr_shard.$(corner).top_signoff.model.tsv)
	mv $$@.partial $$@

# ASSEMBLY
handoff-$(1): $(HANDOFF_WORK)/$(1)/udr_shim.lef \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/shard/udr_shard_$(corner).lib $(HANDOFF_WORK)/$(1)/udr_shim_$(corner).lib) \
        $(HANDOFF_WORK)/$(1)/sdc/check.txt $(HANDOFF_WORK)/$(1)/models/check.txt
	@echo "hand-off: assembling $(HANDOFF)/$(1)"
	@python3 flow/handoff/assemble.py --out $(HANDOFF)/$(1) --work $(HANDOFF_WORK)/$(1) \
	    --rules $(HANDOFF_KIT_$(1))/rcx_patterns.rules --flat $(HANDOFF_FLAT_$(1)) \
	    $(addprefix --signoff ,$(HANDOFF_SIGNOFF_$(1))) \
	    --judged $(firstword $(HANDOFF_SIGNOFF_$(1)))=$(HANDOFF_SHARD_$(1))/udr_shard.def \
	    --judged $(firstword $(HANDOFF_SIGNOFF_$(1)))=$(HANDOFF_SHARD_$(1))/udr_shard.gds \
	    --judged $(lastword $(HANDOFF_SIGNOFF_$(1)))=$(HANDOFF_TOP_$(1))/udr_shim.def \
	    --judged $(lastword $(HANDOFF_SIGNOFF_$(1)))=$(HANDOFF_TOP_$(1))/udr_shim.gds \
	    --made "block/udr_shim.lef=write_abstract_lef on $(HANDOFF_TOP_$(1))/udr_shim.odb" \
	    --made "scan/udr_shard.chains=scripts/scan_chains.py on $(HANDOFF_SHARD_$(1))/udr_shard.v" \
	    --made "scan/udr_shim.chains=scripts/scan_chains.py on $(HANDOFF_TOP_$(1))/udr_shim.v and $(HANDOFF_SHARD_$(1))/udr_shard.v" \
	    $(foreach corner,$(HANDOFF_CORNERS),--made "shard/udr_shard_$(corner).lib=flow/handoff/views.tcl at $(call corner_name,$(corner)) on $(HANDOFF_SHARD_$(1))/udr_shard.odb and $(firstword $(HANDOFF_SIGNOFF_$(1)))/parasitics") \
	    $(foreach corner,$(HANDOFF_CORNERS),--made "block/udr_shim_$(corner).lib=flow/handoff/views.tcl at $(call corner_name,$(corner)) on $(HANDOFF_TOP_$(1))/udr_shim.odb and $(lastword $(HANDOFF_SIGNOFF_$(1)))/parasitics") \
	    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS TT FF, \
	        --made "sdc/plain/$(level).$(mode).$(corner).sdc=flow/handoff/resolve_sdc.tcl at $(corner) on constraints/$(level).$(mode).sdc"))) \
	    $(if $(HANDOFF_ALLOW_STALE),--allow-stale) \
	    $(call handoff_files,$(1))
endef

$(foreach build,frozen eco 900 revb revc,$(eval $(call handoff_build,$(build))))

.PHONY: handoff handoff-frozen handoff-eco handoff-900 handoff-revb handoff-revc

handoff: handoff-frozen handoff-eco handoff-900 handoff-revb handoff-revc

# The grade's builds carry their spare lists.
handoff-900: spares-report-grade
handoff-revb: spares-report-revb
handoff-revc: spares-report-revc

# SCAN CHAINS
# Every chain of a build, flop by flop, written from the build's final
# netlists and read back by name in the netlist simulation before the
# hand-off takes it. Each entry is NAME:FOLDER, the build's hand-off name and
# its folder under build/udr_shard and build/udr_shim.
CHAIN_BUILDS := frozen:final eco:eco 900:grade900 revb:revb revc:revc
CHAIN_INPUTS := scripts/scan_chains.py scripts/scan_shift.py tools/checks.mk $(SRAM_MODEL)

# $(call chain_build,NAME,FOLDER)
define chain_build
CHAIN_SHARD_$(1) := $(BUILD)/udr_shard/$(2)/udr_shard.v
CHAIN_TOP_$(1) := $(BUILD)/udr_shim/$(2)/udr_shim.v

$(HANDOFF_WORK)/$(1)/scan.stamp: FORCE
	@$(STAMP) $$@ -s MODELS=$(CELL_MODELS) $(BUILD)/udr_shard/$(2)/udr_shard.v $(BUILD)/udr_shim/$(2)/udr_shim.v \
	    $(CHAIN_INPUTS)

$(HANDOFF_WORK)/$(1)/scan/check.txt: $(HANDOFF_WORK)/$(1)/scan.stamp
	rm -rf $$(@D)
	mkdir -p $$(@D)
	python3 scripts/scan_chains.py --top udr_shard --netlist $$(CHAIN_SHARD_$(1)) \
	    --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) --out $$(@D)/udr_shard.chains | tee $$@.partial
	python3 scripts/scan_chains.py --top udr_shim --netlist $$(CHAIN_TOP_$(1)) --netlist $$(CHAIN_SHARD_$(1)) \
	    --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) --out $$(@D)/udr_shim.chains | tee -a $$@.partial
	$(MAKE) --no-print-directory chain-check CHAIN_TOP=udr_shard CHAIN_NETLISTS="$$(CHAIN_SHARD_$(1))" \
	    CHAIN_FILE=$$(@D)/udr_shard.chains CHAIN_OUT=$$(@D)/sim/udr_shard
	$(MAKE) --no-print-directory chain-check CHAIN_TOP=udr_shim CHAIN_NETLISTS="$$(CHAIN_TOP_$(1)) $$(CHAIN_SHARD_$(1))" \
	    CHAIN_FILE=$$(@D)/udr_shim.chains CHAIN_OUT=$$(@D)/sim/udr_shim
	for level in udr_shard udr_shim; do sed -n "s/^SCAN SHIFT PASS/$$$$level: &/p" $$(@D)/sim/$$$$level/sim.log; done \
	    >>$$@.partial
	mv $$@.partial $$@

chain-files-$(1): $(HANDOFF_WORK)/$(1)/scan/check.txt

handoff-$(1): $(HANDOFF_WORK)/$(1)/scan/check.txt
endef

$(foreach entry,$(CHAIN_BUILDS),$(eval $(call chain_build,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

.PHONY: chain-files chain-check chain-check-bad $(foreach entry,$(CHAIN_BUILDS),chain-files-$(firstword $(subst :, ,$(entry))))

chain-files: $(foreach entry,$(CHAIN_BUILDS),chain-files-$(firstword $(subst :, ,$(entry))))

# One chain file against its netlists: CHAIN_TOP, CHAIN_NETLISTS (the
# level's own first), CHAIN_FILE and CHAIN_OUT.
chain-check:
	python3 scripts/scan_shift.py --top $(CHAIN_TOP) $(addprefix --netlist ,$(CHAIN_NETLISTS)) \
	    --chain-file $(CHAIN_FILE) --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) --out $(CHAIN_OUT) >/dev/null
	$(call run_scan_shift,$(CHAIN_OUT))

# SWAPPED FLOPS
# A copy of a shard chain file in which two flops of one chain trade names
# must fail the check on reading those two flops, so this target passes only
# when the check fails that way. CHAIN_BAD_SWAP is the chain and the two
# positions.
CHAIN_BAD_BUILD := frozen
CHAIN_BAD_SWAP := 1 100 400
CHAIN_BAD := $(HANDOFF_WORK)/chain-bad

chain-check-bad: $(HANDOFF_WORK)/$(CHAIN_BAD_BUILD)/scan/check.txt
	rm -rf $(CHAIN_BAD)
	mkdir -p $(CHAIN_BAD)
	awk -v chain=$(word 1,$(CHAIN_BAD_SWAP)) -v first=$(word 2,$(CHAIN_BAD_SWAP)) -v second=$(word 3,$(CHAIN_BAD_SWAP)) ' \
	    $$1 == "chain" { current = $$2 } \
	    NR == FNR { if (current == chain && $$1 == first) one = $$2; if (current == chain && $$1 == second) other = $$2; next } \
	    current == chain && $$1 == first { $$2 = other } \
	    current == chain && $$1 == second { $$2 = one } \
	    { print }' $(<D)/udr_shard.chains $(<D)/udr_shard.chains >$(CHAIN_BAD)/udr_shard.chains
	diff $(<D)/udr_shard.chains $(CHAIN_BAD)/udr_shard.chains >$(CHAIN_BAD)/swapped.diff || test $$? -eq 1
	grep '^>' $(CHAIN_BAD)/swapped.diff
	test $$(grep -c '^>' $(CHAIN_BAD)/swapped.diff) -eq 2
	if $(MAKE) --no-print-directory chain-check CHAIN_TOP=udr_shard CHAIN_NETLISTS=$(CHAIN_SHARD_$(CHAIN_BAD_BUILD)) \
	        CHAIN_FILE=$(CHAIN_BAD)/udr_shard.chains CHAIN_OUT=$(CHAIN_BAD)/sim >$(CHAIN_BAD)/check.log 2>&1; then \
	    echo "chain check: passed a chain file with two flops swapped"; exit 1; \
	fi
	grep -m 4 -E '^chain [0-9]+ edge [0-9]+: position ' $(CHAIN_BAD)/sim/sim.log
	grep -E '[0-9]+ of [0-9]+ chains failed' $(CHAIN_BAD)/sim/sim.log
	@echo "chain check: failed on the swapped copy, as it must"
