# REVISION D
# A new layout of both levels from revision D's patched copy of the RTL and
# testbench, by the same stages as the other builds: the stock-kit layout,
# the kit update's ECO and the 900 MHz grade with its spare cells. It is this
# Makefile called again with a build folder and design files of its own, so
# every stage, stamp and check keeps its rules and names.
REVD_BUILD := $(BUILD)/revd
REVD_SHARD_DESIGN := designs/udr_shard_900d.json
REVD_TOP_DESIGN := designs/udr_shim_900d.json
REVD_SHARD_CONFIG := signoff/udr_shard_900d.toml
REVD_TOP_CONFIG := signoff/udr_shim_900d.toml

# Sign-off writes into this build's folder, where the top's configuration
# finds the shard's report, so the sub-build's checks read it there.
REVD_SHARD_SIGNOFF := $(BUILD)/signoff/udr_shard-900d
REVD_TOP_SIGNOFF := $(BUILD)/signoff/udr_shim-900d

# The shard's pins are set to the freeze's record after the floorplan, since
# the pin placer would move them with the new netlist.
REVD_FLAGS = --no-print-directory BUILD=$(REVD_BUILD) REVD_SUBBUILD=1 THREADS=$(THREADS) \
    SHARD_DESIGN=$(REVD_SHARD_DESIGN) TOP_DESIGN=$(REVD_TOP_DESIGN) SHARD_PIN_RECORD=runs/frozen_outline.json \
    SHARD_CONFIG=$(REVD_SHARD_CONFIG) TOP_CONFIG=$(REVD_TOP_CONFIG) \
    GRADE_SHARD_SIGNOFF=$(REVD_SHARD_SIGNOFF) GRADE_TOP_SIGNOFF=$(REVD_TOP_SIGNOFF) \
    HOLD_SHARD_SIGNOFF_grade=$(REVD_SHARD_SIGNOFF) HOLD_TOP_SIGNOFF_grade=$(REVD_TOP_SIGNOFF)

.PHONY: revd-build signoff-revd checks-revd targets-revd

# LAYOUT
revd-build: revd-src
	$(MAKE) $(REVD_FLAGS) gds-shard gds-top
	$(MAKE) $(REVD_FLAGS) kit-update gds-eco eco-shard
	$(MAKE) $(REVD_FLAGS) gds-grade grade-shard

# SIGN-OFF AND CHECKS
# Each run and each check goes on when one before it failed, and the target
# fails at the end if any did. The hand-off writes the spare reports again,
# which empties their folder, so the pictures are drawn after it.
REVD_SIGNOFF_STEPS = \
    "$(SIGNOFF_RUN) $(REVD_SHARD_CONFIG) $(SIGNOFF_RECORD) --out $(REVD_SHARD_SIGNOFF)" \
    "$(SIGNOFF_RUN) $(REVD_TOP_CONFIG) $(SIGNOFF_RECORD) --out $(REVD_TOP_SIGNOFF)"
REVD_CHECK_STEPS = \
    "$(MAKE) $(REVD_FLAGS) equiv-shard" \
    "$(MAKE) $(REVD_FLAGS) xcheck" \
    "$(MAKE) $(REVD_FLAGS) banned-cells" \
    "$(MAKE) $(REVD_FLAGS) scan-shift" \
    "$(MAKE) $(REVD_FLAGS) frozen-outline-check" \
    "$(MAKE) targets-revd" \
    "$(MAKE) $(REVD_FLAGS) -j 4 hold-report-grade" \
    "$(MAKE) mutant-proofs-revd" \
    "$(MAKE) $(REVD_FLAGS) handoff-900" \
    "$(MAKE) $(REVD_FLAGS) pictures-grade spares-pictures-grade"

signoff-revd:
	$(call run_steps,$(REVD_SIGNOFF_STEPS))

checks-revd:
	$(call run_steps,$(REVD_CHECK_STEPS))

# TARGETS
# The grade's measurements on revision D's layouts and sign-off folders. The
# grade's power check is left out, because its base is the ECO build's
# sign-off, which revision D does not run.
REVD_TARGETS := scan-shift-grade banned-cells-grade target-slvt-grade target-utilization-grade \
    target-channels-grade target-ir-grade flat-timing-grade frozen-outline-check-grade

targets-revd:
	status=0; \
	for target in $(REVD_TARGETS); do \
	    $(MAKE) $(REVD_FLAGS) $$target || status=1; \
	done; \
	exit $$status
