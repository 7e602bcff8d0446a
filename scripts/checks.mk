include tools/checks.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := $(BUILD)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := tb/models/fakeram_256x128.v
CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

# LAYOUTS
# The checks read the final layout of a level once it exists, and the placed
# one until then.
final_or_placed = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).$(2)) $(BUILD)/$(1)/place/$(1).$(2))
SHARD_CHECK_DEF = $(call final_or_placed,udr_shard,def)
TOP_CHECK_DEF = $(call final_or_placed,udr_shim,def)
SHARD_CHECK_NETLIST = $(call final_or_placed,udr_shard,v)
TOP_CHECK_NETLIST = $(call final_or_placed,udr_shim,v)
SHARD_STITCH_LOG := $(BUILD)/udr_shard/place/logs/4_scan_stitch.log
TOP_STITCH_LOG := $(BUILD)/udr_shim/place/logs/4_scan_stitch.log

SHARD_SIGNOFF := $(BUILD)/signoff/udr_shard
TOP_SIGNOFF := $(BUILD)/signoff/udr_shim
FROZEN_OUTLINE := runs/frozen_outline.json

.PHONY: scan-shift scan-shift-shard scan-shift-top targets target-slvt target-utilization \
    target-channels target-ir flat-timing frozen-outline frozen-outline-check

# SCAN SHIFT
scan-shift: scan-shift-shard scan-shift-top

scan-shift-shard:
	rm -rf $(CHECKS)/scan_shift/udr_shard
	python3 scripts/scan_shift.py --top udr_shard --netlist $(SHARD_CHECK_NETLIST) \
	    --stitch-log $(SHARD_STITCH_LOG) --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) \
	    --out $(CHECKS)/scan_shift/udr_shard >/dev/null
	$(call run_scan_shift,$(CHECKS)/scan_shift/udr_shard)

scan-shift-top:
	rm -rf $(CHECKS)/scan_shift/udr_shim
	python3 scripts/scan_shift.py --top udr_shim --netlist $(TOP_CHECK_NETLIST) \
	    --netlist $(SHARD_CHECK_NETLIST) --stitch-log $(TOP_STITCH_LOG) \
	    --shard-stitch-log $(SHARD_STITCH_LOG) --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) \
	    --out $(CHECKS)/scan_shift/udr_shim >/dev/null
	$(call run_scan_shift,$(CHECKS)/scan_shift/udr_shim)

# TARGETS
# Every check runs, and the target fails if any of them does.
targets:
	status=0; \
	for target in target-slvt target-utilization target-channels target-ir flat-timing; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

target-slvt:
	python3 scripts/check_targets.py slvt --shard-def $(SHARD_CHECK_DEF) --top-def $(TOP_CHECK_DEF)

target-utilization:
	python3 scripts/check_targets.py utilization --shard-def $(SHARD_CHECK_DEF) \
	    $(addprefix --lef ,$(CELL_LEFS))

target-channels:
	python3 scripts/check_targets.py channels --shard-def $(SHARD_CHECK_DEF) --top-def $(TOP_CHECK_DEF)

target-ir:
	python3 scripts/check_targets.py ir --shard-report $(SHARD_SIGNOFF)/report.json \
	    --top-report $(TOP_SIGNOFF)/report.json

# FLAT TIMING
flat-timing:
	rm -rf $(CHECKS)/flat_timing
	mkdir -p $(CHECKS)/flat_timing
	$(call run_flat_timing,$(CHECKS)/flat_timing,func,SS)
	$(call run_flat_timing,$(CHECKS)/flat_timing,func,FF)
	$(call run_flat_timing,$(CHECKS)/flat_timing,shift,SS)
	$(call run_flat_timing,$(CHECKS)/flat_timing,shift,FF)
	python3 scripts/check_targets.py flat --results $(CHECKS)/flat_timing \
	    --shard-report $(SHARD_SIGNOFF)/report.json --top-report $(TOP_SIGNOFF)/report.json

# FROZEN OUTLINE
# The record is written once, at freeze, and committed. The ECO is then held
# to it.
frozen-outline:
	python3 scripts/check_targets.py outline --write --record $(FROZEN_OUTLINE) \
	    --shard-def $(SHARD_CHECK_DEF) --top-def $(TOP_CHECK_DEF)

frozen-outline-check:
	python3 scripts/check_targets.py outline --record $(FROZEN_OUTLINE) \
	    --shard-def $(SHARD_CHECK_DEF) --top-def $(TOP_CHECK_DEF)
