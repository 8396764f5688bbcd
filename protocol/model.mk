# Protocol models

MODEL_DIR ?= build/protocol
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_RUMUR = rumur --threads $(MODEL_THREADS)

# Each model must pass with every fix on. With one fix switched off it must
# fail, or the model no longer covers that fault.
MODEL_FAULTS := link:R6 link:R7 pipeline:R1 pipeline:R2 pipeline:R3 pipeline:R5 pipeline:GAP \
  pipeline:SQUASH pipeline:DONE pipeline:DRAIN pipeline:RESERVE

.PHONY: model model-pass model-faults model-tool

model: model-pass model-faults
	@echo "model: both models pass and every fault switch gives a counterexample"

model-tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur is missing"; exit 1; }
	@mkdir -p $(MODEL_DIR)

model-pass: model-tool
	@for model in link pipeline; do \
	  echo "model: checking $$model"; \
	  $(MODEL_RUMUR) -o $(MODEL_DIR)/$$model.c protocol/$$model.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$model $(MODEL_DIR)/$$model.c || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$model > $(MODEL_DIR)/$$model.log 2>&1; \
	  status=$$?; \
	  echo "model: $$model exit $$status in $$(( $$(date +%s) - start )) s, $$(grep -o '[0-9]* states' $(MODEL_DIR)/$$model.log | tail -1)"; \
	  grep -q "No error found" $(MODEL_DIR)/$$model.log && [ $$status -eq 0 ] || { echo "model: $$model FAILED, see $(MODEL_DIR)/$$model.log"; exit 1; }; \
	done

model-faults: model-tool
	@for fault in $(MODEL_FAULTS); do \
	  model=$${fault%%:*}; fix=$${fault##*:}; name=$${model}_no$$fix; \
	  echo "model: $$model with fix $$fix off"; \
	  sed "s/^  FIX_$$fix: true;/  FIX_$$fix: false;/" protocol/$$model.m > $(MODEL_DIR)/$$name.m; \
	  grep -q "FIX_$$fix: false" $(MODEL_DIR)/$$name.m || { echo "model: no switch FIX_$$fix in $$model"; exit 1; }; \
	  $(MODEL_RUMUR) -o $(MODEL_DIR)/$$name.c $(MODEL_DIR)/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error trace for" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name counterexample: $$(grep -A2 'error trace for' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model: $$name FAILED, no counterexample (exit $$status)"; exit 1; \
	  fi; \
	done
