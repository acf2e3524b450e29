# ============================================================================
# model.mk  Protocol model checks with rumur
# ============================================================================

MODEL_DIR     := build/protocol
MODEL_THREADS := 4
MODEL_CFLAGS  := -O2 -mcx16 -pthread
MODELS        := sf_message sf_pipeline

# The message model ends in an idle rule once its request budget is spent.
# Its states are left unpacked, which costs memory and saves a sixth of the
# run time.
MODEL_FLAGS_sf_message  := --deadlock-detection stuck --pack-state off
MODEL_FLAGS_sf_pipeline := --deadlock-detection stuttering

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%)

$(MODEL_DIR)/%.c: protocol/%.m
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (apt package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@$< > $@.run 2>&1 || { grep -v 'states explored in' $@.run | tail -n 80; echo "model: $* failed, trace in $@.run" >&2; exit 1; }
	@mv $@.run $@
	@grep -A2 'State Space Explored' $@ | tail -n 1
