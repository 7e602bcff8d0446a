# REVISION E
# Revision E's RTL and testbench are revision D's with one more patch. The
# four patches are applied in order to a copy of its own, so the released
# sources and the copies of the earlier revisions never change.
REVE_BASE_PATCHES := eco/revision_b.patch eco/revision_c.patch eco/revision_d.patch
REVE_PATCH := eco/revision_e.patch
REVE_SRC := $(BUILD)/reve/src
REVE_APPLIED := $(REVE_SRC)/.applied
REVE_SOURCES := $(sort $(shell find rtl tb -type f))

.PHONY: reve-src bench-reve bench-reve-bad

# PATCHED COPY
# A hunk that does not apply exactly stops the build.
reve-src: $(REVE_APPLIED)

$(STAMPS)/reve-src.stamp: $(REVE_SOURCES) $(REVE_BASE_PATCHES) $(REVE_PATCH) FORCE
	$(call stamp)

$(REVE_APPLIED): $(STAMPS)/reve-src.stamp
	rm -rf $(REVE_SRC)
	mkdir -p $(REVE_SRC)
	cp -r rtl tb $(REVE_SRC)/
	for patch in $(REVE_BASE_PATCHES) $(REVE_PATCH); do \
	    patch -d $(REVE_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s <$$patch || exit 1; \
	done
	sha256sum $(REVE_BASE_PATCHES) $(REVE_PATCH) >$@

# SIMULATION
bench-reve: $(REVE_APPLIED)
	$(SIGNOFF_RUN) signoff/udr_shim_900e.toml --only lock,design,bench --out $(BUILD)/signoff-bench/udr_shim-900e

# BAD COPY
# Revision E's bench must fail its new run on revision D's RTL. The copy gets
# a design file and a configuration of its own, which keep the name
# udr_shim-900e, and the target fails unless the run fails.
REVE_BAD := $(BUILD)/reve-bad
REVE_NEW_RUNS := test=first_psn_both,first_psn_reset

bench-reve-bad: $(REVE_APPLIED) $(REVD_APPLIED)
	rm -rf $(REVE_BAD)
	mkdir -p $(REVE_BAD)/src
	cp -r $(REVD_SRC)/rtl $(REVE_SRC)/tb $(REVE_BAD)/src/
	sed 's|$(REVE_SRC)/|$(REVE_BAD)/src/|' designs/udr_shim_900e.json >$(REVE_BAD)/udr_shim.json
	sed 's|^design = .*|design = "$(REVE_BAD)/udr_shim.json"|' signoff/udr_shim_900e.toml >$(REVE_BAD)/udr_shim.toml
	$(SIGNOFF_RUN) $(REVE_BAD)/udr_shim.toml --only design,bench --out $(REVE_BAD)/signoff \
	    >$(REVE_BAD)/signoff.log 2>&1 || true
	failed=0; \
	for run in $(REVE_NEW_RUNS); do \
	    status=$$($(call run_status,$(REVE_BAD)/signoff/report.json,$$run)); \
	    echo "$$run: $$status"; \
	    grep -h '^ERROR' $(REVE_BAD)/signoff/bench/run.$$run.log | head -4 || true; \
	    test "$$status" = fail || failed=1; \
	done; \
	test $$failed -eq 0

# NEW LIVES
# The run first_psn_lives needs 2^24 SENT_NEW results, about 17 million
# cycles, which is far too long for sign-off's bench, so it runs here on its
# own. bench-lives-bad runs it on revision D's RTL and fails unless the run
# does, with the first PSN of the earlier life handed out again.
REVE_LIVES := $(BUILD)/reve-lives
design_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(design["files"] + design["bench"]["files"]))' $(1))
REVE_BENCH_FILES = $(call design_files,designs/udr_shim_900e.json)
LIVES_PLUSARGS := +test=first_psn_lives +period_ns=1.111

# The simulator prints its own summary after the bench's last line, so the
# verdict is the last line that is one; a log without one gives none.
bench_verdict = grep -E '^BENCH (PASS|FAIL)$$' $(1) | tail -1

.PHONY: bench-lives bench-lives-bad

bench-lives: $(REVE_APPLIED)
	$(call run_bench_long,$(REVE_LIVES)/reve,udr_tb,$(REVE_BENCH_FILES),$(LIVES_PLUSARGS))
	grep -E '^(key|ERROR)' $(REVE_LIVES)/reve/run.log | head -6
	test "$$($(call bench_verdict,$(REVE_LIVES)/reve/run.log))" = 'BENCH PASS' || { tail -8 $(REVE_LIVES)/reve/run.log; exit 1; }

bench-lives-bad: $(REVE_APPLIED) $(REVD_APPLIED)
	rm -rf $(REVE_LIVES)/src
	mkdir -p $(REVE_LIVES)/src
	cp -r $(REVD_SRC)/rtl $(REVE_SRC)/tb $(REVE_LIVES)/src/
	$(call run_bench_long,$(REVE_LIVES)/revd,udr_tb,$(subst $(REVE_SRC)/,$(REVE_LIVES)/src/,$(REVE_BENCH_FILES)),$(LIVES_PLUSARGS))
	grep -E '^(key|ERROR)' $(REVE_LIVES)/revd/run.log | head -6
	test "$$($(call bench_verdict,$(REVE_LIVES)/revd/run.log))" = 'BENCH FAIL'
	grep -q 'got first psn .* again' $(REVE_LIVES)/revd/run.log
