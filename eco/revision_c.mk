# REVISION C
# Revision C's RTL and testbench are revision B's with one more patch. Both
# patches are applied to a copy of its own, so the released sources and
# revision B's copy never change.
REVC_BASE_PATCH := eco/revision_b.patch
REVC_PATCH := eco/revision_c.patch
REVC_SRC := $(BUILD)/revc/src
REVC_APPLIED := $(REVC_SRC)/.applied
REVC_SOURCES := $(sort $(shell find rtl tb -type f))

REVC_SHARD_DESIGN := designs/udr_shard_900c.json
REVC_TOP_DESIGN := designs/udr_shim_900c.json
REVC_SHARD_RTL_FILES := $(call json_list,$(REVC_SHARD_DESIGN),["files"])
REVC_RTL_FILES := $(call json_list,$(REVC_TOP_DESIGN),["files"])

REVC_SHARD_NETLIST := $(BUILD)/udr_shard/revc-synth/udr_shard.v
REVC_TOP_NETLIST := $(BUILD)/udr_shim/revc-synth/udr_shim.v

.PHONY: revc-src synth-revc bench-revc bench-revc-bad

# PATCHED COPY
# A hunk that does not apply exactly stops the build.
revc-src: $(REVC_APPLIED)

$(STAMPS)/revc-src.stamp: $(REVC_SOURCES) $(REVC_BASE_PATCH) $(REVC_PATCH) FORCE
	$(call stamp)

$(REVC_APPLIED): $(STAMPS)/revc-src.stamp
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp -r rtl tb $(REVC_SRC)/
	patch -d $(REVC_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s <$(REVC_BASE_PATCH)
	patch -d $(REVC_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s <$(REVC_PATCH)
	sha256sum $(REVC_BASE_PATCH) $(REVC_PATCH) >$@

$(sort $(REVC_RTL_FILES)): $(REVC_APPLIED)

# SYNTHESIS
synth-revc: $(REVC_SHARD_NETLIST) $(REVC_TOP_NETLIST)

$(STAMPS)/synth-shard-revc.stamp: $(REVC_SHARD_RTL_FILES) $(SHARD_SDC) $(SYNTH_INPUTS) FORCE
	$(call stamp)

$(REVC_SHARD_NETLIST): $(STAMPS)/synth-shard-revc.stamp
	$(call run_synth,udr_shard,$(@D),$(SHARD_SDC),$(REVC_SHARD_RTL_FILES),-resets rst_n)

$(STAMPS)/synth-top-revc.stamp: $(REVC_RTL_FILES) $(TOP_SDC) $(SYNTH_INPUTS) FORCE
	$(call stamp,-s NUM_SHARDS=$(NUM_SHARDS))

$(REVC_TOP_NETLIST): $(STAMPS)/synth-top-revc.stamp
	$(call run_synth,udr_shim,$(@D),$(TOP_SDC),$(REVC_RTL_FILES),-resets "rst_n presetn" -blackbox udr_shard -params NUM_SHARDS=$(NUM_SHARDS))

# SIMULATION
bench-revc: $(REVC_APPLIED)
	$(SIGNOFF_RUN) signoff/udr_shim_900c.toml --only lock,design,bench --out $(BUILD)/signoff-bench/udr_shim-900c

# BAD COPIES
# Revision C's bench must fail its sweep run on revision B's RTL, and on
# revision C's RTL with the kept way sent through the retransmit branch, where
# it takes the increment and its count wraps past 15. Each copy gets a design
# file and a configuration of its own, and the target fails unless the sweep
# run fails on both.
REVC_BAD := $(BUILD)/revc-bad
REVC_BAD_COPIES := revb-rtl increment
sweep_status = python3 -c 'import json, sys; \
    items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
    print(" ".join(item["status"] for item in items if item["name"] == "run/test=sweep"))' $(1)

bench-revc-bad: $(REVC_APPLIED) $(REVB_APPLIED)
	rm -rf $(REVC_BAD)
	mkdir -p $(addsuffix /src,$(addprefix $(REVC_BAD)/,$(REVC_BAD_COPIES)))
	cp -r $(REVB_SRC)/rtl $(REVC_SRC)/tb $(REVC_BAD)/revb-rtl/src/
	cp -r $(REVC_SRC)/rtl $(REVC_SRC)/tb $(REVC_BAD)/increment/src/
	sed -i 's/if (sweep && compare_retransmit\[way\]) begin/if (sweep \&\& retransmit[way]) begin/' \
	    $(REVC_BAD)/increment/src/rtl/udr_shard_update.sv
	grep -q 'if (sweep && retransmit\[way\]) begin' $(REVC_BAD)/increment/src/rtl/udr_shard_update.sv
	for copy in $(REVC_BAD_COPIES); do \
	    sed 's|$(REVC_SRC)/|$(REVC_BAD)/'$$copy'/src/|' $(REVC_TOP_DESIGN) >$(REVC_BAD)/$$copy/udr_shim.json; \
	    sed 's|^design = .*|design = "$(REVC_BAD)/'$$copy'/udr_shim.json"|' \
	        signoff/udr_shim_900c.toml >$(REVC_BAD)/$$copy/udr_shim.toml; \
	    $(SIGNOFF_RUN) $(REVC_BAD)/$$copy/udr_shim.toml --only design,bench --out $(REVC_BAD)/$$copy/signoff \
	        >$(REVC_BAD)/$$copy/signoff.log 2>&1 || true; \
	done
	failed=0; \
	for copy in $(REVC_BAD_COPIES); do \
	    status=$$($(call sweep_status,$(REVC_BAD)/$$copy/signoff/report.json)); \
	    echo "$$copy: sweep run $$status"; \
	    grep -h '^ERROR' $(REVC_BAD)/$$copy/signoff/bench/run.test=sweep.log | head -8; \
	    test "$$status" = fail || failed=1; \
	done; \
	test $$failed -eq 0
