# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := order_msg fence_pipe
MODEL_LIMIT := 300
MODEL_THREADS := $(shell t=$(THREADS); [ "$$t" -ge 1 ] 2>/dev/null || t=4; [ $$t -gt 4 ] && t=4; echo $$t)

# The message model has an explicit end-of-run rule, so a state without a successor is a deadlock.
# The pipeline model always has a clock rule, so only a state whose every successor is itself is.
MODEL_FLAGS_order_msg := --deadlock-detection stuck
MODEL_FLAGS_fence_pipe := --deadlock-detection stuttering --pack-state off

.PHONY: model-tools
.SECONDARY: $(addprefix $(MODEL_DIR)/,$(addsuffix .c,$(MODEL_NAMES)))

model-tools:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: installing rumur"; \
	  apt-get update && apt-get install -y rumur; }

$(MODEL_DIR)/%.c: model/murphi/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	rumur $(MODEL_FLAGS_$*) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model: checking $$name with $(MODEL_THREADS) threads, limit $(MODEL_LIMIT) s, log $$log"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  status=$$?; \
	  echo "model: $$name finished in $$(( $$(date +%s) - start )) s"; \
	  grep -E 'cover "|states, .* rules fired|error\(s\) found|No error found' $$log | sed 's/^[[:space:]]*/  /'; \
	  if [ $$status -eq 124 ]; then echo "model: $$name FAILED, time limit reached"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$name FAILED, see $$log"; exit 1; fi; \
	  echo "model: $$name PASSED"; \
	done
