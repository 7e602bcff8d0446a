# REVISION B
# Revision B's RTL and testbench are the released ones with one patch. It is
# applied to a copy, so the released sources and their stamps never change.
REVB_PATCH := eco/revision_b.patch
REVB_SRC := $(BUILD)/revb/src
REVB_APPLIED := $(REVB_SRC)/.applied
REVB_SOURCES := $(sort $(shell find rtl tb -type f))

REVB_SHARD_DESIGN := designs/udr_shard_900b.json
REVB_TOP_DESIGN := designs/udr_shim_900b.json
REVB_SHARD_RTL_FILES := $(call json_list,$(REVB_SHARD_DESIGN),["files"])
REVB_RTL_FILES := $(call json_list,$(REVB_TOP_DESIGN),["files"])

REVB_SHARD_NETLIST := $(BUILD)/udr_shard/revb-synth/udr_shard.v
REVB_TOP_NETLIST := $(BUILD)/udr_shim/revb-synth/udr_shim.v

.PHONY: revb-src synth-revb bench-revb

# PATCHED COPY
# A hunk that does not apply exactly stops the build.
revb-src: $(REVB_APPLIED)

$(STAMPS)/revb-src.stamp: $(REVB_SOURCES) $(REVB_PATCH) FORCE
	$(call stamp)

$(REVB_APPLIED): $(STAMPS)/revb-src.stamp
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb $(REVB_SRC)/
	patch -d $(REVB_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s <$(REVB_PATCH)
	sha256sum $(REVB_PATCH) >$@

$(sort $(REVB_RTL_FILES)): $(REVB_APPLIED)

# SYNTHESIS
synth-revb: $(REVB_SHARD_NETLIST) $(REVB_TOP_NETLIST)

$(STAMPS)/synth-shard-revb.stamp: $(REVB_SHARD_RTL_FILES) $(SHARD_SDC) $(SYNTH_INPUTS) FORCE
	$(call stamp)

$(REVB_SHARD_NETLIST): $(STAMPS)/synth-shard-revb.stamp
	$(call run_synth,udr_shard,$(@D),$(SHARD_SDC),$(REVB_SHARD_RTL_FILES),-resets rst_n)

$(STAMPS)/synth-top-revb.stamp: $(REVB_RTL_FILES) $(TOP_SDC) $(SYNTH_INPUTS) FORCE
	$(call stamp,-s NUM_SHARDS=$(NUM_SHARDS))

$(REVB_TOP_NETLIST): $(STAMPS)/synth-top-revb.stamp
	$(call run_synth,udr_shim,$(@D),$(TOP_SDC),$(REVB_RTL_FILES),-resets "rst_n presetn" -blackbox udr_shard -params NUM_SHARDS=$(NUM_SHARDS))

# SIMULATION
bench-revb: $(REVB_APPLIED)
	$(SIGNOFF_RUN) signoff/udr_shim_900b.toml --only lock,design,bench --out $(BUILD)/signoff-bench/udr_shim-900b
