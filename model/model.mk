SHELL := /bin/bash

MODEL_DIR := model
MODEL_BUILD := build/models
MODELS := rob_messages rob_pipeline
MODEL_LIMIT := 300

# rumur has no option to undefine idle fields, so the models undefine them
RUMUR_FLAGS := --threads 2 --deadlock-detection stuttering
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD):
	mkdir -p $@

$(MODELS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	command -v rumur >/dev/null || apt-get install -y rumur
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a timeout, a crash or a missing summary line fails the target
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%
	@echo "model $*: running, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep -E "cover .* hit|states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A3 "error trace for\|Status:" $(MODEL_BUILD)/$*.log | head -20; \
	  echo "model $*: FAIL, exit $$status, log $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass in $$((end - start)) s"
