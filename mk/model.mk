# MURPHI MODELS
MODEL_DIR := build/model
MODELS := l1_protocol inflight_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --colour off --pack-state off

.PHONY: model model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)"; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# A time-out counts as a failure, as does a log without the verifier's verdict.
model: model-tool $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model: $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep "states, .* rules fired" $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    grep -A40 "error trace\|violated" $(MODEL_DIR)/$$name.log | head -60; \
	    echo "model: $$name FAILED (exit $$status, log $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done
