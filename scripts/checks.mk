include tools/checks.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := $(BUILD)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := $(filter %/models/fakeram_256x128.v,$(BENCH_FILES))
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

# MUTANT PROOFS
# Three control mutants survive the mutation check of sign-off, in the
# released RTL and in the patched copies of revisions B, C and D. These proofs
# show that none of them changes what the block's ports see, and each has a
# variant that must fail. They run on a copy of a source folder's rtl/ and
# tb/formal/ with two edits, each of which must match exactly once.
MUTANT_PROOFS := $(CHECKS)/mutant_proofs

mutant-proofs: PROOF_SOURCE := .
mutant-proofs: PROOF_FOLDER := $(MUTANT_PROOFS)
mutant-proofs-revb: PROOF_SOURCE := $(BUILD)/revb/src
mutant-proofs-revb: PROOF_FOLDER := $(MUTANT_PROOFS)-revb
mutant-proofs-revc: PROOF_SOURCE := $(BUILD)/revc/src
mutant-proofs-revc: PROOF_FOLDER := $(MUTANT_PROOFS)-revc
mutant-proofs-revd: PROOF_SOURCE := $(BUILD)/revd/src
mutant-proofs-revd: PROOF_FOLDER := $(MUTANT_PROOFS)-revd
mutant-proofs-reve: PROOF_SOURCE := $(BUILD)/reve/src
mutant-proofs-reve: PROOF_FOLDER := $(MUTANT_PROOFS)-reve

# $(call replace_once,FILE,TEXT,SED EXPRESSION)
define replace_once
count=$$({ grep -o -w -F -e '$(2)' $(1) || true; } | wc -l); \
test $$count -eq 1 || { printf 'FAIL  %s: "%s" found %s times, expected once\n' $(1) '$(2)' $$count; exit 1; }; \
sed -i "$(3)" $(1); \
! grep -q -w -F -e '$(2)' $(1) || { printf 'FAIL  %s: "%s" left after the edit\n' $(1) '$(2)'; exit 1; }
endef

.PHONY: mutant-proofs mutant-proofs-revb mutant-proofs-revc mutant-proofs-revd mutant-proofs-reve

# The patched copies come from their own rules, and a copy that can't be
# made fails its proofs.
mutant-proofs-revb: revb-src
mutant-proofs-revc: revc-src
mutant-proofs-revd: revd-src
mutant-proofs-reve: reve-src

mutant-proofs mutant-proofs-revb mutant-proofs-revc mutant-proofs-revd mutant-proofs-reve:
	rm -rf $(PROOF_FOLDER)
	mkdir -p $(PROOF_FOLDER)
	cp -r $(PROOF_SOURCE)/rtl $(PROOF_FOLDER)/rtl
	cp $(PROOF_SOURCE)/tb/formal/* $(PROOF_FOLDER)/

# The formal flow's reader rejects $$onehot0. The assertion that uses it is
# rewritten, though the proofs drop the RTL's own assertions.
	$(call replace_once,$(PROOF_FOLDER)/rtl/udr_shard_compare.sv,$$onehot0(hit),s/\$$onehot0(hit)/((hit \& (hit - 1'b1)) == '0)/)

	cp $(PROOF_SOURCE)/rtl/udr_dispatch.sv $(PROOF_FOLDER)/udr_dispatch_mutant.sv
	$(call replace_once,$(PROOF_FOLDER)/udr_dispatch_mutant.sv,module udr_dispatch,s/^module udr_dispatch$$/module udr_dispatch_mutant/)
	$(call replace_once,$(PROOF_FOLDER)/udr_dispatch_mutant.sv,if (ack_take && (ack_head_side == side[0])) begin,s/if (ack_take && (ack_head_side == side\[0\])) begin/if (1'b1) begin/)

# abc can hang where TMPDIR is long, so it is set to /tmp.
	cd $(PROOF_FOLDER) && TMPDIR=/tmp python3 $(CURDIR)/scripts/mutant_proofs.py --timeout 300 \
	    --task pass retransmit_empty.sby pdr '97 credit rule' \
	    --task pass retransmit_empty.sby kind '97 credit rule' \
	    --task fail retransmit_empty.sby without_credit_rule '97 without the credit rule' \
	    --task fail retransmit_empty.sby reach_four_staged '97 four retransmits staged, reachable' \
	    --task fail retransmit_empty.sby reach_next_sweep '97 sweep after a full one, reachable' \
	    --task pass sweep_done_reset.sby pdr32 '106 reset low 32 cycles' \
	    --task pass sweep_done_reset.sby kind32 '106 reset low 32 cycles' \
	    --task pass sweep_done_reset.sby pdr4 '106 reset low 4 cycles' \
	    --task fail sweep_done_reset.sby pdr3 '106 reset low 3 cycles' \
	    --task fail sweep_done_reset.sby bmc3 '106 reset low 3 cycles' \
	    --task pass dispatch_sack_bus.sby pdr 'top SACK bus compared with a valid' \
	    --task fail dispatch_sack_bus.sby sack_every_cycle 'top SACK bus compared in every cycle'

# RELEASE 1.2 DEFS
# The frozen, ECO, revision A and revision B DEFs of both levels must equal
# release 1.2's byte for byte. Its checksums were taken from its build
# folder, whose sign-off reports name the same files. A missing DEF fails.
REL12_DEFS := runs/release-1.2-defs.sha256
REL12_DEFS_BUILD ?= $(BUILD)

.PHONY: defs-check-rel12

defs-check-rel12:
	cd $(REL12_DEFS_BUILD)/ && sha256sum --check --strict $(CURDIR)/$(REL12_DEFS)
	@echo "PASS  $$(wc -l <$(REL12_DEFS)) DEFs equal release 1.2's"

# KIT UPDATE ECO
# The same measurements on the ECO build: its netlists, DEFs and sign-off
# folders. Every check runs, and targets-eco fails if any of them does.
ECO_SHARD := $(BUILD)/udr_shard/eco
ECO_TOP := $(BUILD)/udr_shim/eco
ECO_SHARD_DEF := $(ECO_SHARD)/udr_shard.def
ECO_TOP_DEF := $(ECO_TOP)/udr_shim.def
ECO_SHARD_NETLIST := $(ECO_SHARD)/udr_shard.v
ECO_TOP_NETLIST := $(ECO_TOP)/udr_shim.v
ECO_SHARD_SIGNOFF := $(BUILD)/signoff/udr_shard-eco
ECO_TOP_SIGNOFF := $(BUILD)/signoff/udr_shim-eco
ECO_KIT_LEFS := $(foreach vt,R L SL,$(BUILD)/kit/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_LEFS := $(ECO_KIT_LEFS) $(BUILD)/kit/asap7/lef/fakeram_256x128.lef

.PHONY: targets-eco scan-shift-eco banned-cells-eco target-slvt-eco target-utilization-eco target-channels-eco \
    target-ir-eco flat-timing-eco frozen-outline-check-eco eco-changes

targets-eco:
	status=0; \
	for target in scan-shift-eco banned-cells-eco target-slvt-eco target-utilization-eco target-channels-eco \
	        target-ir-eco flat-timing-eco frozen-outline-check-eco eco-changes; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The ECO keeps every chain's order, so the frozen stitch records still name
# the chains.
scan-shift-eco:
	rm -rf $(CHECKS)/scan_shift-eco
	python3 scripts/scan_shift.py --top udr_shard --netlist $(ECO_SHARD_NETLIST) \
	    --stitch-log $(SHARD_STITCH_LOG) --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) \
	    --out $(CHECKS)/scan_shift-eco/udr_shard >/dev/null
	$(call run_scan_shift,$(CHECKS)/scan_shift-eco/udr_shard)
	python3 scripts/scan_shift.py --top udr_shim --netlist $(ECO_TOP_NETLIST) \
	    --netlist $(ECO_SHARD_NETLIST) --stitch-log $(TOP_STITCH_LOG) \
	    --shard-stitch-log $(SHARD_STITCH_LOG) --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) \
	    --out $(CHECKS)/scan_shift-eco/udr_shim >/dev/null
	$(call run_scan_shift,$(CHECKS)/scan_shift-eco/udr_shim)

banned-cells-eco:
	python3 scripts/banned_cells.py $(addprefix --lef ,$(ECO_KIT_LEFS)) --max 0 \
	    $(ECO_SHARD_NETLIST) $(ECO_TOP_NETLIST)

target-slvt-eco:
	python3 scripts/check_targets.py slvt --shard-def $(ECO_SHARD_DEF) --top-def $(ECO_TOP_DEF)

target-utilization-eco:
	python3 scripts/check_targets.py utilization --shard-def $(ECO_SHARD_DEF) \
	    $(addprefix --lef ,$(ECO_CELL_LEFS))

target-channels-eco:
	python3 scripts/check_targets.py channels --shard-def $(ECO_SHARD_DEF) --top-def $(ECO_TOP_DEF)

target-ir-eco:
	python3 scripts/check_targets.py ir --shard-report $(ECO_SHARD_SIGNOFF)/report.json \
	    --top-report $(ECO_TOP_SIGNOFF)/report.json

flat-timing-eco: SHARD_SIGNOFF := $(ECO_SHARD_SIGNOFF)
flat-timing-eco: TOP_SIGNOFF := $(ECO_TOP_SIGNOFF)
flat-timing-eco: PLATFORM_DIR := $(BUILD)/kit/asap7
flat-timing-eco:
	rm -rf $(CHECKS)/flat_timing-eco
	mkdir -p $(CHECKS)/flat_timing-eco
	$(call run_flat_timing,$(CHECKS)/flat_timing-eco,func,SS)
	$(call run_flat_timing,$(CHECKS)/flat_timing-eco,func,FF)
	$(call run_flat_timing,$(CHECKS)/flat_timing-eco,shift,SS)
	$(call run_flat_timing,$(CHECKS)/flat_timing-eco,shift,FF)
	python3 scripts/check_targets.py flat --results $(CHECKS)/flat_timing-eco \
	    --shard-report $(ECO_SHARD_SIGNOFF)/report.json --top-report $(ECO_TOP_SIGNOFF)/report.json

frozen-outline-check-eco:
	python3 scripts/check_targets.py outline --record $(FROZEN_OUTLINE) \
	    --shard-def $(ECO_SHARD_DEF) --top-def $(ECO_TOP_DEF)

# CELLS CHANGED
# Sign-off's frozen check counts them against the frozen final layout. A
# report without that check, or with the check failed, fails.
ECO_CHANGE_FIGURES := cells_added cells_removed cells_resized cells_moved nets_rerouted

eco-changes:
	python3 -c 'import json, sys; \
	    checks = [json.load(open(path)).get("checks", {}).get("frozen", {}) for path in sys.argv[1:3]]; \
	    keys = "$(ECO_CHANGE_FIGURES)".split(); \
	    missing = [path for path, check in zip(sys.argv[1:3], checks) if check.get("status") != "pass" \
	        or any(key not in check.get("figures", {}) for key in keys)]; \
	    missing and sys.exit("FAIL  no passed frozen check with its figures in " + " ".join(missing)); \
	    print("%-14s %10s %10s" % ("figure", "udr_shard", "udr_shim")); \
	    [print("%-14s %10d %10d" % (key, checks[0]["figures"][key]["value"], checks[1]["figures"][key]["value"])) \
	        for key in keys]' \
	    $(ECO_SHARD_SIGNOFF)/report.json $(ECO_TOP_SIGNOFF)/report.json

# 900 MHZ GRADE
# The same measurements on the grade's netlists, DEFs and sign-off folders,
# with the core clock at the grade's period. The grade's utilization is held
# only to the target, since the lower bound kept room for the kit update,
# which the grade already has. Its power is held to the ECO build's energy
# for each core cycle.
# The grade's folders and period come from flow/grade.mk, which the Makefile
# includes after this file, so these names expand when a recipe runs.
GRADE_SHARD_DEF = $(SHARD_GRADE)/udr_shard.def
GRADE_TOP_DEF = $(TOP_GRADE)/udr_shim.def
GRADE_SHARD_NETLIST = $(SHARD_GRADE)/udr_shard.v
GRADE_TOP_NETLIST = $(TOP_GRADE)/udr_shim.v
GRADE_SHARD_SIGNOFF := $(BUILD)/signoff/udr_shard-900
GRADE_TOP_SIGNOFF := $(BUILD)/signoff/udr_shim-900

.PHONY: targets-grade scan-shift-grade banned-cells-grade target-slvt-grade target-utilization-grade \
    target-channels-grade target-ir-grade flat-timing-grade frozen-outline-check-grade target-power-grade

targets-grade:
	status=0; \
	for target in scan-shift-grade banned-cells-grade target-slvt-grade target-utilization-grade \
	        target-channels-grade target-ir-grade flat-timing-grade frozen-outline-check-grade \
	        target-power-grade; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

scan-shift-grade:
	rm -rf $(CHECKS)/scan_shift-grade
	python3 scripts/scan_shift.py --top udr_shard --netlist $(GRADE_SHARD_NETLIST) \
	    --stitch-log $(SHARD_STITCH_LOG) --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) \
	    --out $(CHECKS)/scan_shift-grade/udr_shard >/dev/null
	$(call run_scan_shift,$(CHECKS)/scan_shift-grade/udr_shard)
	python3 scripts/scan_shift.py --top udr_shim --netlist $(GRADE_TOP_NETLIST) \
	    --netlist $(GRADE_SHARD_NETLIST) --stitch-log $(TOP_STITCH_LOG) \
	    --shard-stitch-log $(SHARD_STITCH_LOG) --cell-models $(CELL_MODELS) --model $(SRAM_MODEL) \
	    --out $(CHECKS)/scan_shift-grade/udr_shim >/dev/null
	$(call run_scan_shift,$(CHECKS)/scan_shift-grade/udr_shim)

banned-cells-grade:
	python3 scripts/banned_cells.py $(addprefix --lef ,$(ECO_KIT_LEFS)) --max 0 \
	    $(GRADE_SHARD_NETLIST) $(GRADE_TOP_NETLIST)

target-slvt-grade:
	python3 scripts/check_targets.py slvt --shard-def $(GRADE_SHARD_DEF) --top-def $(GRADE_TOP_DEF)

target-utilization-grade:
	python3 scripts/check_targets.py utilization --min-utilization 0 --shard-def $(GRADE_SHARD_DEF) \
	    $(addprefix --lef ,$(ECO_CELL_LEFS))

target-channels-grade:
	python3 scripts/check_targets.py channels --shard-def $(GRADE_SHARD_DEF) --top-def $(GRADE_TOP_DEF)

target-ir-grade:
	python3 scripts/check_targets.py ir --shard-report $(GRADE_SHARD_SIGNOFF)/report.json \
	    --top-report $(GRADE_TOP_SIGNOFF)/report.json

flat-timing-grade: SHARD_SIGNOFF := $(GRADE_SHARD_SIGNOFF)
flat-timing-grade: TOP_SIGNOFF := $(GRADE_TOP_SIGNOFF)
flat-timing-grade: PLATFORM_DIR := $(BUILD)/kit/asap7
flat-timing-grade: export CLK_PERIOD_PS = $(GRADE_PERIOD_PS)
flat-timing-grade:
	rm -rf $(CHECKS)/flat_timing-grade
	mkdir -p $(CHECKS)/flat_timing-grade
	$(call run_flat_timing,$(CHECKS)/flat_timing-grade,func,SS)
	$(call run_flat_timing,$(CHECKS)/flat_timing-grade,func,FF)
	$(call run_flat_timing,$(CHECKS)/flat_timing-grade,shift,SS)
	$(call run_flat_timing,$(CHECKS)/flat_timing-grade,shift,FF)
	python3 scripts/check_targets.py flat --results $(CHECKS)/flat_timing-grade \
	    --shard-report $(GRADE_SHARD_SIGNOFF)/report.json --top-report $(GRADE_TOP_SIGNOFF)/report.json

frozen-outline-check-grade:
	python3 scripts/check_targets.py outline --record $(FROZEN_OUTLINE) \
	    --shard-def $(GRADE_SHARD_DEF) --top-def $(GRADE_TOP_DEF)

target-power-grade:
	python3 scripts/check_targets.py power --top-report $(GRADE_TOP_SIGNOFF)/report.json \
	    --shard-report $(GRADE_SHARD_SIGNOFF)/report.json --base-top-report $(ECO_TOP_SIGNOFF)/report.json \
	    --base-shard-report $(ECO_SHARD_SIGNOFF)/report.json --period-ps $(GRADE_PERIOD_PS) --base-period-ps 1176

# REVISION B
# The grade's measurements again on revision B's netlists, DEFs and sign-off
# folders, each into a folder of its own, then the masks that the change
# costs and the spare cells that it used.
REVB_SHARD_SIGNOFF := $(BUILD)/signoff/udr_shard-900b
REVB_TOP_SIGNOFF := $(BUILD)/signoff/udr_shim-900b

.PHONY: targets-revb

targets-revb:
	status=0; \
	for target in scan-shift-grade banned-cells-grade target-slvt-grade target-utilization-grade \
	        target-channels-grade target-ir-grade flat-timing-grade frozen-outline-check-grade \
	        target-power-grade; do \
	    $(MAKE) --no-print-directory $$target SHARD_GRADE=$(SHARD_REVB) TOP_GRADE=$(TOP_REVB) \
	        GRADE_SHARD_SIGNOFF=$(REVB_SHARD_SIGNOFF) GRADE_TOP_SIGNOFF=$(REVB_TOP_SIGNOFF) \
	        CHECKS=$(CHECKS)/revb || status=1; \
	done; \
	for target in spares-report-revb masks-revb; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# REVISION C
# Revision B's measurements again on revision C, then the held wires: sign-
# off's count of rerouted nets against the held route's own list, at both
# levels, the masks against revisions B and A, the spare cells and the slack
# at the change.
REVC_SHARD_SIGNOFF := $(BUILD)/signoff/udr_shard-900c
REVC_TOP_SIGNOFF := $(BUILD)/signoff/udr_shim-900c

.PHONY: targets-revc held-wires-revc

targets-revc:
	status=0; \
	for target in scan-shift-grade banned-cells-grade target-slvt-grade target-utilization-grade \
	        target-channels-grade target-ir-grade flat-timing-grade frozen-outline-check-grade \
	        target-power-grade; do \
	    $(MAKE) --no-print-directory $$target SHARD_GRADE=$(SHARD_REVC) TOP_GRADE=$(TOP_REVC) \
	        GRADE_SHARD_SIGNOFF=$(REVC_SHARD_SIGNOFF) GRADE_TOP_SIGNOFF=$(REVC_TOP_SIGNOFF) \
	        CHECKS=$(CHECKS)/revc || status=1; \
	done; \
	for target in held-wires-revc spares-report-revc masks-revc revc-slack; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

held-wires-revc:
	python3 scripts/signed_off.py --signoff $(REVC_SHARD_SIGNOFF) $(SHARD_REVC)/udr_shard.def
	python3 scripts/signed_off.py --signoff $(REVC_TOP_SIGNOFF) $(TOP_REVC)/udr_shim.def
	python3 scripts/rerouted_check.py --report $(REVC_SHARD_SIGNOFF)/report.json \
	    --list $(SHARD_REVC_WORK)/route_nets.txt --changes $(SHARD_REVC_WORK)/reports/held_route_changes.txt
	python3 scripts/rerouted_check.py --report $(REVC_TOP_SIGNOFF)/report.json \
	    --list $(TOP_REVC_WORK)/route_nets.txt --changes $(TOP_REVC_WORK)/reports/held_route_changes.txt
