MODEL_DIR := build/model
MODELS := messages pipeline pipeline_two_ways
RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Rule switches in each model. model-faults turns each entry off in turn,
# and an entry joined by + turns several off together.
MODEL_SWITCHES_messages := ORDERED_FILL_SNOOP UPDATE_THROUGH_MAP SNOOP_AFTER_EVICT
MODEL_SWITCHES_pipeline := SKIP_READ_HOLD TAG_BYPASS VICTIM_EXCLUSION \
                           FORWARD_ON_ADDRESS+VICTIM_EXCLUSION STALL_TO_REPLAY \
                           FILLS_BEFORE_REPLAY REPLAY_AGE_CHECK_S1 PARKED_READ_AT_S3 \
                           MERGE_NEWEST_DEVICE
MODEL_SWITCHES_pipeline_two_ways := WRITES_TO_ONE_WAY

.PHONY: model model-faults model-rumur
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%.bin)

model: $(MODELS:%=$(MODEL_DIR)/%.log)

model-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-rumur
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

# The pipeline model again with two ways, so that writes to different ways
# meet in the write buffer. With three queue pairs as well it runs too long.
$(MODEL_DIR)/pipeline_two_ways.m: model/pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  WAY_COUNT: 1;/  WAY_COUNT: 2;/' $< > $@
	grep -q '^  WAY_COUNT: 2;' $@

$(MODEL_DIR)/pipeline_two_ways.c: $(MODEL_DIR)/pipeline_two_ways.m | model-rumur
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on a counterexample. A time-out means the model
# has grown past its five-minute budget and must be cut down.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  tail -60 $@.run; echo "model $*: counterexample or error, see $@.run" >&2; exit 1; fi; \
	mv $@.run $@; \
	echo "model $*: $$(grep 'states,' $@ | sed 's/^[[:space:]]*//')"

# Each variant must fail, which shows that the model still finds the fault
# that its rule removes.
model-faults: $(MODEL_DIR)/pipeline_two_ways.m | model-rumur
	@mkdir -p $(MODEL_DIR)/faults
	@missed=0; \
	for pair in $(foreach m,$(MODELS),$(foreach s,$(MODEL_SWITCHES_$(m)),$(m):$(s))); do \
	  model=$${pair%%:*}; switches=$${pair#*:}; base=$(MODEL_DIR)/faults/$$model.$$switches; \
	  source=model/$$model.m; [ -f $$source ] || source=$(MODEL_DIR)/$$model.m; \
	  cp $$source $$base.m; \
	  for switch in $$(echo $$switches | tr + ' '); do \
	    sed -i "s/^\(  $$switch:\) true;/\1 false;/" $$base.m; \
	    grep -q "^  $$switch: false;" $$base.m || { echo "model-faults: no switch $$switch in $$model" >&2; exit 1; }; \
	  done; \
	  $(RUMUR) --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; then \
	    echo "$$model without $$switches: no counterexample" >&2; missed=1; \
	  else \
	    echo "$$model without $$switches: $$(grep -m1 -E 'failed|violated|undefined' $$base.log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	exit $$missed
