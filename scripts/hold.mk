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

# $(call hold_part,N): level, mode or corner of the session that a recipe makes
hold_part = $(word $(1),$(subst _, ,$(basename $(@F))))

# $(call hold_build,NAME,FOLDER,SIGN-OFF,PLATFORM_DIR,ENVIRONMENT)
# defines hold-report-NAME for the layouts in $(BUILD)/udr_shard/FOLDER and
# $(BUILD)/udr_shim/FOLDER, signed off in $(BUILD)/signoff/udr_shardSIGN-OFF
# and udr_shimSIGN-OFF (SIGN-OFF is the configurations' suffix, such as
# -900), and writes $(CHECKS)/hold-NAME. ENVIRONMENT is passed to every
# session, for instance CLK_PERIOD_PS=1111 for the grade.
define hold_build
HOLD_OUT_$(1) = $$(CHECKS)/hold-$(1)
HOLD_SHARD_$(1) = $$(BUILD)/udr_shard/$(2)
HOLD_TOP_$(1) = $$(BUILD)/udr_shim/$(2)
HOLD_SHARD_SIGNOFF_$(1) = $$(BUILD)/signoff/udr_shard$(3)
HOLD_TOP_SIGNOFF_$(1) = $$(BUILD)/signoff/udr_shim$(3)
HOLD_SESSIONS_$(1) = $$(foreach level,$$(HOLD_LEVELS),$$(foreach mode,$$(HOLD_MODES),\
    $$(foreach corner,$$(HOLD_CORNERS),$$(HOLD_OUT_$(1))/$$(level)_$$(mode)_$$(corner).done)))

.PHONY: hold-report-$(1) hold-clean-$(1)

hold-report-$(1): $$(HOLD_SESSIONS_$(1))
	rm -f $$(HOLD_OUT_$(1))/summary.txt $$(HOLD_OUT_$(1))/census.txt
	python3 scripts/hold_report.py --results $$(HOLD_OUT_$(1)) --shard-sdc constraints/udr_shard.func.sdc \
	    --modes "$$(HOLD_MODES)" --corners "$$(HOLD_CORNERS)" >/dev/null
	python3 scripts/hold_census.py --level udr_shard=$$(HOLD_SHARD_SIGNOFF_$(1))/layout/final.v \
	    --level udr_shim=$$(HOLD_TOP_SIGNOFF_$(1))/layout/final.v \
	    $$(addprefix --lef ,$$(call hold_kit_lefs,$(4)) $$(HOLD_SHARD_$(1))/udr_shard.lef) \
	    $$(addprefix --liberty ,$$(call hold_kit_libs,$(4))) \
	    --links udr_shard --endpoints $$(HOLD_OUT_$(1))/shard_shift_FF.endpoints.tsv \
	    --launch $$(HOLD_OUT_$(1))/shard_shift_FF.launch.tsv --sdc constraints/udr_shard.shift.sdc \
	    --out $$(HOLD_OUT_$(1)) >/dev/null
	cat $$(HOLD_OUT_$(1))/summary.txt $$(HOLD_OUT_$(1))/census.txt

hold-clean-$(1):
	rm -rf $$(HOLD_OUT_$(1))

# INPUTS
# The sessions rerun when an input changes. Both layouts must be the ones
# that their sign-off judged, or the figures would describe another layout.
$$(HOLD_OUT_$(1))/inputs.stamp: FORCE
	python3 scripts/signed_off.py --signoff $$(HOLD_SHARD_SIGNOFF_$(1)) $$(HOLD_SHARD_$(1))/udr_shard.def
	python3 scripts/signed_off.py --signoff $$(HOLD_TOP_SIGNOFF_$(1)) $$(HOLD_TOP_$(1))/udr_shim.def
	@$$(STAMP) $$@ -s "ENV=$(5)" -s KIT=$(4) \
	    $$(foreach folder,$$(HOLD_SHARD_SIGNOFF_$(1)) $$(HOLD_TOP_SIGNOFF_$(1)),$$(folder)/layout/final.v \
	        $$(foreach corner,$$(HOLD_CORNERS),$$(folder)/parasitics/$$(corner).spef)) \
	    $$(HOLD_SHARD_$(1))/udr_shard.lef $$(foreach corner,ss ff,$$(HOLD_SHARD_$(1))/udr_shard_$$(corner).lib) \
	    $$(foreach level,udr_shard udr_shim,$$(foreach mode,$$(HOLD_MODES),constraints/$$(level).$$(mode).sdc)) \
	    scripts/hold_timing.tcl

# SESSIONS
# The flat session reads the shard's own table of the same mode and corner.
$$(HOLD_SESSIONS_$(1)): $$(HOLD_OUT_$(1))/inputs.stamp
	rm -f $$@
	env $(5) LEVEL=$$(call hold_part,1) MODE=$$(call hold_part,2) CORNER=$$(call hold_part,3) \
	    PLATFORM_DIR=$(4) SHARD_SIGNOFF=$$(HOLD_SHARD_SIGNOFF_$(1)) TOP_SIGNOFF=$$(HOLD_TOP_SIGNOFF_$(1)) \
	    SHARD_VIEWS=$$(HOLD_SHARD_$(1)) OUT=$$(@D) \
	    ALONE_ENDPOINTS=$$(@D)/shard_$$(call hold_part,2)_$$(call hold_part,3).endpoints.tsv \
	    $$(HOLD_TOOL_$$(call hold_part,1)) scripts/hold_timing.tcl >$$(@:.done=.log) 2>&1 \
	    || { tail -20 $$(@:.done=.log); rm -f $$@; exit 1; }
	test -s $$@ || { tail -20 $$(@:.done=.log); exit 1; }
	grep '^hold timing:' $$(@:.done=.log)

$$(foreach session,$$(filter $$(HOLD_OUT_$(1))/flat_%,$$(HOLD_SESSIONS_$(1))), \
    $$(eval $$(session): $$(subst /flat_,/shard_,$$(session))))
endef

$(eval $(call hold_build,frozen,final,,$(FLOW_HOME)/platforms/asap7,))
$(eval $(call hold_build,eco,eco,-eco,$(BUILD)/kit/asap7,))
$(eval $(call hold_build,grade,grade900,-900,$(BUILD)/kit/asap7,CLK_PERIOD_PS=$$(GRADE_PERIOD_PS)))
$(eval $(call hold_build,revb,revb,-900b,$(BUILD)/kit/asap7,CLK_PERIOD_PS=$$(GRADE_PERIOD_PS)))
$(eval $(call hold_build,revc,revc,-900c,$(BUILD)/kit/asap7,CLK_PERIOD_PS=$$(GRADE_PERIOD_PS)))
