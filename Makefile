SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

NUM_SHARDS ?= 8
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build

# The 900 MHz grade's clock period reaches the constraints through the
# environment. Every other build runs without it.
unexport CLK_PERIOD_PS
STAMPS := $(BUILD)/stamps
# Sign-off's parallel jobs don't change its figures, so they may differ from
# the layout's pinned thread count.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS)

# KIT
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef
KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Give it a
# stamp that lists those inputs and FORCE, and let the stage depend on the stamp:
#   $(STAMPS)/place-shard.stamp: $(SHARD_NETLIST) flow/shard/place.tcl FORCE
#   	$(call stamp,-s NUM_SHARDS=$(NUM_SHARDS))
#   $(BUILD)/udr_shard/place/udr_shard.def: $(STAMPS)/place-shard.stamp
# The script rewrites the stamp only when a checksum or a -s text differs, so make
# sees it newer only then. Inputs that other rules build must be prerequisites.
STAMP := scripts/content_stamp.sh
stamp = @$(STAMP) $@ $(1) $(filter-out FORCE,$^)

.PHONY: FORCE
FORCE:

# SOURCES
# The file lists are the ones that sign-off reads, so the two never differ.
# A build of another revision names its own design files.
TOP_DESIGN ?= designs/udr_shim.json
SHARD_DESIGN ?= designs/udr_shard.json
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
json_value = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))$(2))' $(1))
RTL_FILES := $(call json_list,$(TOP_DESIGN),["files"])
BENCH_FILES := $(call json_list,$(TOP_DESIGN),["bench"]["files"])
SHARD_RTL_FILES := $(call json_list,$(SHARD_DESIGN),["files"])

SHARD_SDC := constraints/udr_shard.func.sdc
TOP_SDC := constraints/udr_shim.func.sdc

SHARD_NETLIST := $(BUILD)/udr_shard/synth/udr_shard.v
TOP_NETLIST := $(BUILD)/udr_shim/synth/udr_shim.v

include tools/tools.mk

# LAYOUT AND MODELS
-include flow/layout.mk
-include flow/backend_shard.mk
-include flow/backend_top.mk
-include scripts/checks.mk
-include model/model.mk
-include flow/kit_update.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/grade.mk
-include scripts/hold.mk
-include eco/revision_b.mk
-include flow/revb.mk
-include eco/revision_c.mk
-include flow/revc.mk
-include scripts/spares.mk
# The patched copies of revisions D and E are made here, before a sub-build
# starts, and the sub-builds only read them.
ifndef REVD_SUBBUILD
ifndef REVE_SUBBUILD
-include eco/revision_d.mk
-include eco/revision_e.mk
endif
endif
-include flow/revd.mk
-include flow/reve.mk

SHARD_PLACED_DEF ?= $(BUILD)/udr_shard/place/udr_shard.def
SHARD_PLACED_NETLIST ?= $(BUILD)/udr_shard/place/udr_shard.v

.PHONY: all synth synth-shard synth-top bench xcheck equiv-shard banned-cells signoff-early ci signoff signoff-frozen \
    signoff-rel13

all: synth

synth: synth-shard synth-top

# SYNTHESIS
synth-shard: $(SHARD_NETLIST)

$(STAMPS)/synth-shard.stamp: $(SHARD_RTL_FILES) $(SHARD_SDC) $(SYNTH_INPUTS) FORCE
	$(call stamp)

$(SHARD_NETLIST): $(STAMPS)/synth-shard.stamp
	$(call run_synth,udr_shard,$(@D),$(SHARD_SDC),$(SHARD_RTL_FILES),-resets rst_n)

synth-top: $(TOP_NETLIST)

$(STAMPS)/synth-top.stamp: $(RTL_FILES) $(TOP_SDC) $(SYNTH_INPUTS) FORCE
	$(call stamp,-s NUM_SHARDS=$(NUM_SHARDS))

$(TOP_NETLIST): $(STAMPS)/synth-top.stamp
	$(call run_synth,udr_shim,$(@D),$(TOP_SDC),$(RTL_FILES),-resets "rst_n presetn" -blackbox udr_shard -params NUM_SHARDS=$(NUM_SHARDS))

# SIMULATION
bench:
	$(SIGNOFF_RUN) signoff/udr_shim.toml --only lock,design,bench --out $(BUILD)/signoff-bench/udr_shim

xcheck: $(BUILD)/xcheck/pass

$(STAMPS)/xcheck.stamp: $(RTL_FILES) $(BENCH_FILES) scripts/xcheck_vcd.py FORCE
	$(call stamp)

XCHECK_PERIOD_NS := $(call json_value,$(TOP_DESIGN),["clocks"][0]["period_ns"])

$(BUILD)/xcheck/pass: $(STAMPS)/xcheck.stamp
	mkdir -p $(@D)
	$(call run_sim_vcd,$(@D),udr_tb,+test=latency +period_ns=$(XCHECK_PERIOD_NS),$(@D)/latency.vcd)
	python3 scripts/xcheck_vcd.py $(@D)/latency.vcd udr_tb.dut
	touch $@

# EQUIVALENCE
equiv-shard: $(BUILD)/udr_shard/equiv/pass

$(STAMPS)/equiv-shard.stamp: $(SHARD_PLACED_NETLIST) $(SHARD_NETLIST) $(SHARD_RTL_FILES) $(EQUIV_INPUTS) FORCE
	$(call stamp)

$(BUILD)/udr_shard/equiv/pass: $(STAMPS)/equiv-shard.stamp
	$(call run_equiv,udr_shard,$(@D),$(SHARD_RTL_FILES),$(SHARD_PLACED_NETLIST),$(dir $(SHARD_NETLIST))hints,clk)
	touch $@

# KIT UPDATE
banned-cells: $(SHARD_NETLIST) $(TOP_NETLIST)
	python3 scripts/banned_cells.py $(addprefix --lef ,$(KIT_CELL_LEFS)) $^

# SIGN-OFF
SHARD_CONFIG ?= signoff/udr_shard.toml
TOP_CONFIG ?= signoff/udr_shim.toml

signoff-early: $(SHARD_PLACED_DEF) $(TOP_NETLIST)
	$(SIGNOFF_RUN) $(SHARD_CONFIG) --early $(SHARD_PLACED_DEF) --out $(BUILD)/signoff-early/udr_shard
	$(SIGNOFF_RUN) $(TOP_CONFIG) --early $(TOP_NETLIST) -D shard_views=$(SHARD_VIEWS) --out $(BUILD)/signoff-early/udr_shim

# The released RTL keeps its checks against the locked testbench. The flow,
# the placed shard's equivalence and early sign-off run on revision E, in its
# own build folder. Revision E's configurations extract with the updated
# kit's rules, which early sign-off looks for, so the kit update is made
# before it.
ci:
	signoff lock
	for config in signoff/*.toml; do signoff validate $$config; done
	$(SIGNOFF_RUN) signoff/udr_shard.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/udr_shard
	$(SIGNOFF_RUN) signoff/udr_shim.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci/udr_shim
	$(MAKE) reve-src
	$(SIGNOFF_RUN) signoff/udr_shim_900e.toml --only lock,design,bench --out $(BUILD)/signoff-ci/udr_shim-900e
	$(SIGNOFF_RUN) signoff/udr_shard_900e.toml --only lock,design --out $(BUILD)/signoff-ci/udr_shard-900e
	$(MAKE) -j 2 --output-sync=target mutant-proofs mutant-proofs-reve
	$(MAKE) $(REVE_FLAGS) place-shard
	$(MAKE) $(REVE_FLAGS) equiv-shard
	$(MAKE) $(REVE_FLAGS) synth-top views-shard kit-update
	$(MAKE) $(REVE_FLAGS) signoff-early
	python3 scripts/check_floorplan.py --level shard --lef-dir $(KIT_LEF_DIR) $(REVE_BUILD)/udr_shard/place/udr_shard.def

# Every level is built to GDS first. Then each sign-off run and each group of
# the project's own checks (targets, which include flat timing, and the
# outline record) runs even when one before it failed, so that one call gives
# every figure; the call fails if any of them did.
# SIGNOFF_RECORD=--record has the command write its figures to
# runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?=
FROZEN_STEPS := \
    "$(SIGNOFF_RUN) signoff/udr_shard.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shard" \
    "$(SIGNOFF_RUN) signoff/udr_shim.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shim" \
    "$(MAKE) targets" "$(MAKE) frozen-outline-check"
ECO_STEPS := \
    "$(SIGNOFF_RUN) signoff/udr_shard_eco.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shard-eco" \
    "$(SIGNOFF_RUN) signoff/udr_shim_eco.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shim-eco" \
    "$(MAKE) targets-eco"
GRADE_STEPS := \
    "$(SIGNOFF_RUN) signoff/udr_shard_900.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shard-900" \
    "$(SIGNOFF_RUN) signoff/udr_shim_900.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shim-900" \
    "$(MAKE) targets-grade" "$(MAKE) -j 4 hold-report-grade"
REVB_STEPS := \
    "$(SIGNOFF_RUN) signoff/udr_shard_900b.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shard-900b" \
    "$(SIGNOFF_RUN) signoff/udr_shim_900b.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shim-900b" \
    "$(MAKE) targets-revb" "$(MAKE) -j 4 hold-report-revb" "$(MAKE) mutant-proofs-revb"
REVC_STEPS := \
    "$(SIGNOFF_RUN) signoff/udr_shard_900c.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shard-900c" \
    "$(SIGNOFF_RUN) signoff/udr_shim_900c.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/udr_shim-900c" \
    "$(MAKE) targets-revc" "$(MAKE) -j 4 hold-report-revc" "$(MAKE) mutant-proofs-revc" \
    "$(MAKE) handoff"
# The hand-off writes the spare reports again, which empties their folders,
# so the pictures are drawn after it.
RELEASE_STEPS := "$(MAKE) spares-pictures-grade spares-pictures-revb spares-pictures-revc" \
    "$(MAKE) defs-check-rel12"

# $(call run_steps,STEPS)
define run_steps
failed=(); \
for step in $(1); do \
    echo "== $$step"; \
    $$step || failed+=("$$step"); \
done; \
for step in "$${failed[@]}"; do echo "FAILED: $$step"; done; \
test $${#failed[@]} -eq 0
endef

# DISK
# A run that fills the disk stops in its last sign-off, so signoff checks the
# free space of the build folder's file system before it starts.
# SIGNOFF_DISK_GB is in GiB. DISK_SAMPLES=FILE has the run record the size of
# build/ and the free space every DISK_SAMPLE_SECONDS, with the peak in
# FILE.peak once the run ends.
SIGNOFF_DISK_GB ?= 60
DISK_SAMPLES ?=
DISK_SAMPLE_SECONDS ?= 30

define disk_check
mkdir -p $(BUILD)/
free_kb=$$(df -Pk $(BUILD)/ | awk 'NR == 2 {print $$4}'); \
test $$free_kb -ge $$(( $(SIGNOFF_DISK_GB) * 1048576 )) || { \
    printf 'FAIL  $@ needs %s GB free for build/ (%s), and %s GB are free\n' \
        $(SIGNOFF_DISK_GB) "$$(readlink -f $(BUILD))" $$(( free_kb / 1048576 )); \
    exit 1; }
$(if $(DISK_SAMPLES),scripts/disk_sample.sh $(BUILD) $(DISK_SAMPLES) $(DISK_SAMPLE_SECONDS) $$PPID >/dev/null 2>&1 &)
endef

# signoff builds revision E in its own build folder, signs off both of its
# levels and runs its own checks. signoff-frozen stops at the stock-kit build
# of the released RTL. signoff-rel13 builds the five builds of release 1.3:
# the frozen build, the kit-update ECO on its final databases, the 900 MHz
# grade on the ECO build's databases (revision A), revision B's metal-only
# change on the grade's and revision C's on revision B's, with their
# sign-off and the hand-off of all five.
signoff:
	$(disk_check)
	$(MAKE) reve-build
	$(call run_steps,$(REVE_SIGNOFF_STEPS) $(REVE_CHECK_STEPS))

signoff-frozen:
	$(MAKE) gds-shard gds-top equiv-shard xcheck banned-cells scan-shift
	$(call run_steps,$(FROZEN_STEPS))

signoff-rel13:
	$(disk_check)
	$(MAKE) gds-shard gds-top equiv-shard xcheck banned-cells scan-shift
	$(MAKE) kit-update gds-eco eco-shard
	$(MAKE) gds-grade grade-shard
	$(MAKE) revb-src synth-revb gds-revb revb-shard
	$(MAKE) revc-src synth-revc gds-revc revc-shard
	$(call run_steps,$(FROZEN_STEPS) $(ECO_STEPS) $(GRADE_STEPS) $(REVB_STEPS) $(REVC_STEPS) $(RELEASE_STEPS))
