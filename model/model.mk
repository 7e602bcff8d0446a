# MURPHI MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16

MODEL_GOOD := messages messages_revb pipeline
MODEL_BAD := messages_reuse messages_stale pipeline_nobypass pipeline_readthree pipeline_ackfirst

.PHONY: model model-bad
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c

# Clean models
model: $(MODEL_GOOD:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODEL_GOOD); do \
	  echo "model $$name"; \
	  status=0; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  tail -n 8 $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -eq 124 ]; then echo "model $$name: over $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAILED, trace in $(MODEL_BUILD)/$$name.log"; exit 1; fi; \
	done

# Broken variants, each must fail on its own property. The shell stops on a
# failing command, and every variant's run fails, so its status is dropped and
# only its log is judged.
model-bad: $(MODEL_BAD:%=$(MODEL_BUILD)/%.bin)
	@check() { \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$1.bin > $(MODEL_BUILD)/$$1.log 2>&1 || true; \
	  if grep -q "$$2" $(MODEL_BUILD)/$$1.log; then echo "model $$1: fails as expected ($$2)"; \
	  else echo "model $$1: expected \"$$2\" not found"; exit 1; fi; \
	}; \
	check messages_reuse "earlier life retires packets" && \
	check messages_stale "earlier life retires packets" && \
	check pipeline_nobypass "differs from the reference" && \
	check pipeline_readthree "SRAM read and write in one cycle" && \
	check pipeline_ackfirst "out of arrival order"

# SOURCES AND VARIANTS

$(MODEL_BUILD)/messages.m: model/udr_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: model/udr_pipeline.m
	mkdir -p $(@D)
	cp $< $@

# Revision B at RETRY_LIMIT 15. Its edit is checked, because the clean model
# would pass in its place.
$(MODEL_BUILD)/messages_revb.m: model/udr_messages.m
	mkdir -p $(@D)
	sed 's/LIMIT_OFF : false;/LIMIT_OFF : true;/' $< > $@
	grep -q 'LIMIT_OFF : true;' $@ || { rm -f $@; echo "$@: limit switch not found"; exit 1; }

# A variant whose edit did not apply would be the clean model, and fails model-bad.
$(MODEL_BUILD)/messages_reuse.m: model/udr_messages.m
	mkdir -p $(@D)
	sed 's/FRESH_FIRST : true;/FRESH_FIRST : false;/' $< > $@

$(MODEL_BUILD)/messages_stale.m: model/udr_messages.m
	mkdir -p $(@D)
	sed 's/QUIET_REINSERT : true;/QUIET_REINSERT : false;/' $< > $@

$(MODEL_BUILD)/pipeline_nobypass.m: model/udr_pipeline.m
	mkdir -p $(@D)
	sed 's/BYPASS : true;/BYPASS : false;/' $< > $@

$(MODEL_BUILD)/pipeline_readthree.m: model/udr_pipeline.m
	mkdir -p $(@D)
	sed 's/READ_AT_THREE : false;/READ_AT_THREE : true;/' $< > $@

$(MODEL_BUILD)/pipeline_ackfirst.m: model/udr_pipeline.m
	mkdir -p $(@D)
	sed 's/ARRIVAL_ORDER : true;/ARRIVAL_ORDER : false;/' $< > $@

# VERIFIERS

# Broken variants run on one thread, so the trace is a shortest one.
$(MODEL_BAD:%=$(MODEL_BUILD)/%.c): MODEL_THREADS := 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread
