# REVISION D
# Revision D's RTL and testbench are revision C's with one more patch. The
# three patches are applied in order to a copy of its own, so the released
# sources and the copies of revisions B and C never change.
REVD_BASE_PATCHES := eco/revision_b.patch eco/revision_c.patch
REVD_PATCH := eco/revision_d.patch
REVD_SRC := $(BUILD)/revd/src
REVD_APPLIED := $(REVD_SRC)/.applied
REVD_SOURCES := $(sort $(shell find rtl tb -type f))

.PHONY: revd-src bench-revd bench-revd-bad

# PATCHED COPY
# A hunk that does not apply exactly stops the build.
revd-src: $(REVD_APPLIED)

$(STAMPS)/revd-src.stamp: $(REVD_SOURCES) $(REVD_BASE_PATCHES) $(REVD_PATCH) FORCE
	$(call stamp)

$(REVD_APPLIED): $(STAMPS)/revd-src.stamp
	rm -rf $(REVD_SRC)
	mkdir -p $(REVD_SRC)
	cp -r rtl tb $(REVD_SRC)/
	patch -d $(REVD_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s <eco/revision_b.patch
	patch -d $(REVD_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s <eco/revision_c.patch
	patch -d $(REVD_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s <$(REVD_PATCH)
	sha256sum $(REVD_BASE_PATCHES) $(REVD_PATCH) >$@

# SIMULATION
bench-revd: $(REVD_APPLIED)
	$(SIGNOFF_RUN) signoff/udr_shim_900d.toml --only lock,design,bench --out $(BUILD)/signoff-bench/udr_shim-900d

# BAD COPY
# Revision D's bench must fail each of its three new runs on revision C's RTL.
# The copy gets a design file and a configuration of its own, which keep the
# name udr_shim-900d, and the target fails unless all three runs fail.
REVD_BAD := $(BUILD)/revd-bad
REVD_NEW_RUNS := test=first_psn_stall test=first_psn_reset test=status_reset
run_status = python3 -c 'import json, sys; \
    items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
    print(" ".join(item["status"] for item in items if item["name"] == "run/" + sys.argv[2]) or "missing")' $(1) $(2)

bench-revd-bad: $(REVD_APPLIED) $(REVC_APPLIED)
	rm -rf $(REVD_BAD)
	mkdir -p $(REVD_BAD)/src
	cp -r $(REVC_SRC)/rtl $(REVD_SRC)/tb $(REVD_BAD)/src/
	sed 's|$(REVD_SRC)/|$(REVD_BAD)/src/|' designs/udr_shim_900d.json >$(REVD_BAD)/udr_shim.json
	sed 's|^design = .*|design = "$(REVD_BAD)/udr_shim.json"|' signoff/udr_shim_900d.toml >$(REVD_BAD)/udr_shim.toml
	$(SIGNOFF_RUN) $(REVD_BAD)/udr_shim.toml --only design,bench --out $(REVD_BAD)/signoff \
	    >$(REVD_BAD)/signoff.log 2>&1 || true
	failed=0; \
	for run in $(REVD_NEW_RUNS); do \
	    status=$$($(call run_status,$(REVD_BAD)/signoff/report.json,$$run)); \
	    echo "$$run: $$status"; \
	    grep -h '^ERROR' $(REVD_BAD)/signoff/bench/run.$$run.log | head -4 || true; \
	    test "$$status" = fail || failed=1; \
	done; \
	test $$failed -eq 0
