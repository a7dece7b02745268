SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= ../build/models
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

MODELS := state_cache state_pipeline state_pipeline_two_words wheel

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/state_cache.m: state_cache.m | $(BUILD)
	cp $< $@

$(BUILD)/state_pipeline.m: state_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/wheel.m: wheel.m | $(BUILD)
	cp $< $@

# segmentation entries take two words per bank
$(BUILD)/state_pipeline_two_words.m: state_pipeline.m | $(BUILD)
	sed 's/^  WORD_COUNT: 1;$$/  WORD_COUNT: 2;/' $< > $@
	grep -q '^  WORD_COUNT: 2;$$' $@

$(BUILD)/%: $(BUILD)/%.m
	$(RUMUR) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

# a model passes only when its verifier exits 0 within the limit and says so
$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  grep -A3 -E 'error trace for|^Status' $(BUILD)/$@.log; \
	  echo "model $@ FAILED (exit $$status, log $(BUILD)/$@.log)"; \
	  exit 1; \
	fi; \
	grep -q 'No error found' $(BUILD)/$@.log || { echo "model $@ FAILED: no verdict in $(BUILD)/$@.log"; exit 1; }; \
	grep -E 'states, .* rules fired' $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
