# Reference model cases and Murphi protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_DIR := build/model
MURPHI_MODELS := rsq_protocol rsq_pipeline

# The clocked pipeline model always has an enabled rule, so a deadlock there is a
# state that every rule leaves unchanged. The message model must never be stuck.
model-rsq_protocol: DEADLOCK := stuck
model-rsq_pipeline: DEADLOCK := stuttering

.PHONY: model cases $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

# A verifier that runs past ten minutes is cut off and fails.
$(MURPHI_MODELS:%=model-%): model-%: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --deadlock-detection $(DEADLOCK) --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout 600 $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { grep -v '^	 thread' $(MODEL_DIR)/$*.log | tail -n 60; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	@echo "$*: $$(grep -A 2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -n 1 | tr -s '\t ' ' ')"

cases:
	python3 model/rsq_model.py --self-test
	python3 model/make_cases.py
	python3 model/rsq_model.py check tests/cases/*.case
