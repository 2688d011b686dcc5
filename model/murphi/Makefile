# Protocol models, checked with rumur outside CI

BUILD := ../../build/murphi
MODELS := hub_messages state_pipeline
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --pack-state off
CFLAGS := -O2 -mcx16
LIMIT := 300

.SUFFIXES:
.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A verifier that stops early, runs past the limit or prints no verdict fails.
$(MODELS): %: $(BUILD)/%.verifier
	@echo "checking $@"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; rc=$$?; \
	grep -A2 "^State Space Explored" $(BUILD)/$@.log | tail -1; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "$@: FAILED (exit $$rc), see $(BUILD)/$@.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
