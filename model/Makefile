BUILD := $(CURDIR)/../build/model
THREADS := 4
LIMIT := 300
MODELS := chain_messages chain_pipeline

# the full-load run repeats one state every cycle, which the default
# stuttering test would report as a deadlock
chain_pipeline_FLAGS := --deadlock-detection stuck

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || { grep -v Undefined $(BUILD)/$@.log | tail -60; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	tail -2 $(BUILD)/$@.log

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: %.m | $(BUILD)
	rumur --quiet --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(BUILD):
	mkdir -p $@

.PHONY: all $(MODELS)
