# REVISION E
# A new layout of both levels from revision E's patched copy of the RTL and
# testbench, by the same stages as the other builds: the stock-kit layout,
# the kit update's ECO and the 900 MHz grade with its spare cells. It is this
# Makefile called again with a build folder and design files of its own, so
# every stage, stamp and check keeps its rules and names.
REVE_BUILD := $(BUILD)/reve
REVE_SHARD_DESIGN := designs/udr_shard_900e.json
REVE_TOP_DESIGN := designs/udr_shim_900e.json
REVE_SHARD_CONFIG := signoff/udr_shard_900e.toml
REVE_TOP_CONFIG := signoff/udr_shim_900e.toml

# Sign-off writes into this build's folder, where the top's configuration
# finds the shard's report, so the sub-build's checks read it there.
REVE_SHARD_SIGNOFF := $(BUILD)/signoff/udr_shard-900e
REVE_TOP_SIGNOFF := $(BUILD)/signoff/udr_shim-900e

# The shard's pins are set to the freeze's record after the floorplan, since
# the pin placer would move them with the new netlist.
REVE_FLAGS = --no-print-directory BUILD=$(REVE_BUILD) REVE_SUBBUILD=1 THREADS=$(THREADS) \
    SHARD_DESIGN=$(REVE_SHARD_DESIGN) TOP_DESIGN=$(REVE_TOP_DESIGN) SHARD_PIN_RECORD=runs/frozen_outline.json \
    SHARD_CONFIG=$(REVE_SHARD_CONFIG) TOP_CONFIG=$(REVE_TOP_CONFIG) \
    GRADE_SHARD_SIGNOFF=$(REVE_SHARD_SIGNOFF) GRADE_TOP_SIGNOFF=$(REVE_TOP_SIGNOFF) \
    HOLD_SHARD_SIGNOFF_grade=$(REVE_SHARD_SIGNOFF) HOLD_TOP_SIGNOFF_grade=$(REVE_TOP_SIGNOFF)

.PHONY: reve-build signoff-reve checks-reve targets-reve

# LAYOUT
reve-build: reve-src
	$(MAKE) $(REVE_FLAGS) gds-shard gds-top
	$(MAKE) $(REVE_FLAGS) kit-update gds-eco eco-shard
	$(MAKE) $(REVE_FLAGS) gds-grade grade-shard

# SIGN-OFF AND CHECKS
# Each run and each check goes on when one before it failed, and the target
# fails at the end if any did. The hand-off writes the spare reports again,
# which empties their folder, so the pictures are drawn after it.
REVE_SIGNOFF_STEPS = \
    "$(SIGNOFF_RUN) $(REVE_SHARD_CONFIG) $(SIGNOFF_RECORD) --out $(REVE_SHARD_SIGNOFF)" \
    "$(SIGNOFF_RUN) $(REVE_TOP_CONFIG) $(SIGNOFF_RECORD) --out $(REVE_TOP_SIGNOFF)"
REVE_CHECK_STEPS = \
    "$(MAKE) $(REVE_FLAGS) equiv-shard" \
    "$(MAKE) $(REVE_FLAGS) xcheck" \
    "$(MAKE) $(REVE_FLAGS) banned-cells" \
    "$(MAKE) $(REVE_FLAGS) scan-shift" \
    "$(MAKE) $(REVE_FLAGS) frozen-outline-check" \
    "$(MAKE) targets-reve" \
    "$(MAKE) $(REVE_FLAGS) -j 4 hold-report-grade" \
    "$(MAKE) mutant-proofs-reve" \
    "$(MAKE) bench-lives" \
    "$(MAKE) $(REVE_FLAGS) handoff-900" \
    "$(MAKE) $(REVE_FLAGS) pictures-grade spares-pictures-grade"

signoff-reve:
	$(call run_steps,$(REVE_SIGNOFF_STEPS))

checks-reve:
	$(call run_steps,$(REVE_CHECK_STEPS))

# TARGETS
# The grade's measurements on revision E's layouts and sign-off folders. The
# grade's power check is left out, because its base is the ECO build's
# sign-off, which revision E does not run.
REVE_TARGETS := scan-shift-grade banned-cells-grade target-slvt-grade target-utilization-grade \
    target-channels-grade target-ir-grade flat-timing-grade frozen-outline-check-grade

targets-reve:
	status=0; \
	for target in $(REVE_TARGETS); do \
	    $(MAKE) $(REVE_FLAGS) $$target || status=1; \
	done; \
	exit $$status
