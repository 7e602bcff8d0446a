# HOLD MEASUREMENTS
# Shard hold flat against alone, the top's port paths and the hold-cell
# census, for one build's sign-off folders. Each mode and corner is a session
# of its own. The alone levels run in openroad, whose database marks the SRAM
# and the shard as macros, as sign-off does; the flat design needs the
# standalone timer's hierarchical link.
HOLD_MODES := func shift
HOLD_CORNERS := SS FF
HOLD_LEVELS := shard top flat
HOLD_TOOL_shard := openroad -no_splash -no_init -threads $(THREADS) -exit
HOLD_TOOL_top := openroad -no_splash -no_init -threads $(THREADS) -exit
HOLD_TOOL_flat := sta -no_splash -threads $(THREADS) -exit

hold_kit_libs = $(foreach corner,TT SS,$(foreach vt,RVT LVT SLVT,\
    $(corner)=$(1)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
    $(corner)=$(1)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
    $(corner)=$(1)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
    $(corner)=$(1)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
    $(corner)=$(1)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib) \
    $(corner)=$(1)/lib/NLDM/fakeram_256x128.lib)
hold_kit_lefs = $(foreach vt,R L SL,$(1)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(1)/lef/fakeram_256x128.lef

# $(call hold_build,NAME,SHARD_SIGNOFF,TOP_SIGNOFF,SHARD_VIEWS,PLATFORM_DIR,ENVIRONMENT)
# defines hold-report-NAME, which writes $(CHECKS)/hold-NAME. ENVIRONMENT is
# passed to every session, for instance CLK_PERIOD_PS=1111 for the grade.
define hold_build
HOLD_OUT_$(1) = $$(CHECKS)/hold-$(1)
HOLD_SESSIONS_$(1) = $$(foreach level,$$(HOLD_LEVELS),$$(foreach mode,$$(HOLD_MODES),\
    $$(foreach corner,$$(HOLD_CORNERS),$$(HOLD_OUT_$(1))/$$(level)_$$(mode)_$$(corner).done)))

.PHONY: hold-report-$(1) hold-clean-$(1)

hold-report-$(1): $$(HOLD_SESSIONS_$(1))
	python3 scripts/hold_report.py --results $$(HOLD_OUT_$(1)) --shard-sdc constraints/udr_shard.func.sdc \
	    --modes "$$(HOLD_MODES)" --corners "$$(HOLD_CORNERS)" >/dev/null
	python3 scripts/hold_census.py --level udr_shard=$(2)/layout/final.v --level udr_shim=$(3)/layout/final.v \
	    $$(addprefix --lef ,$$(call hold_kit_lefs,$(5)) $(4)/udr_shard.lef) \
	    $$(addprefix --liberty ,$$(call hold_kit_libs,$(5))) \
	    --links udr_shard --endpoints $$(HOLD_OUT_$(1))/shard_shift_FF.endpoints.tsv \
	    --launch $$(HOLD_OUT_$(1))/shard_shift_FF.launch.tsv --sdc constraints/udr_shard.shift.sdc \
	    --out $$(HOLD_OUT_$(1)) >/dev/null
	cat $$(HOLD_OUT_$(1))/summary.txt $$(HOLD_OUT_$(1))/census.txt

hold-clean-$(1):
	rm -rf $$(HOLD_OUT_$(1))

# The flat session reads the shard's own table of the same mode and corner.
$$(HOLD_OUT_$(1))/flat_%.done: $$(HOLD_OUT_$(1))/shard_%.done

$$(HOLD_OUT_$(1))/%.done:
	mkdir -p $$(@D)
	env $(6) LEVEL=$$(word 1,$$(subst _, ,$$*)) MODE=$$(word 2,$$(subst _, ,$$*)) CORNER=$$(word 3,$$(subst _, ,$$*)) \
	    PLATFORM_DIR=$(5) SHARD_SIGNOFF=$(2) TOP_SIGNOFF=$(3) SHARD_VIEWS=$(4) OUT=$$(@D) \
	    ALONE_ENDPOINTS=$$(@D)/$$(patsubst flat_%,shard_%,$$*).endpoints.tsv \
	    $$(HOLD_TOOL_$$(word 1,$$(subst _, ,$$*))) scripts/hold_timing.tcl >$$(@D)/$$*.log 2>&1 \
	    || { tail -20 $$(@D)/$$*.log; rm -f $$@; exit 1; }
	test -s $$@ || { tail -20 $$(@D)/$$*.log; exit 1; }
	grep '^hold timing:' $$(@D)/$$*.log
endef

HOLD_SIGNOFF := $(BUILD)/signoff
$(eval $(call hold_build,eco,$(HOLD_SIGNOFF)/udr_shard-eco,$(HOLD_SIGNOFF)/udr_shim-eco,$(BUILD)/udr_shard/eco,$(BUILD)/kit/asap7,))
$(eval $(call hold_build,frozen,$(HOLD_SIGNOFF)/udr_shard,$(HOLD_SIGNOFF)/udr_shim,$(BUILD)/udr_shard/final,$(FLOW_HOME)/platforms/asap7,))
$(eval $(call hold_build,grade,$(HOLD_SIGNOFF)/udr_shard-900,$(HOLD_SIGNOFF)/udr_shim-900,$(BUILD)/udr_shard/grade900,$(BUILD)/kit/asap7,CLK_PERIOD_PS=1111))
