# Murphi models of the update protocol

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := $(basename $(notdir $(wildcard model/murphi/*.m)))
MODEL_LIMIT ?= 300
MODEL_CPU ?= 0

# The message model ends legally with a management block that has stopped
# sending, so its progress is checked by liveness properties alone.
MODEL_DEADLOCK_cfg_messages := off
MODEL_DEADLOCK_update_pipeline := stuck

.PHONY: model-tools

model: model-tools $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name, limit $(MODEL_LIMIT) s"; \
	  status=0; \
	  timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPU) $(MODEL_DIR)/$$name \
	    > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -E "^[[:space:]]*[0-9]+ states, " $(MODEL_DIR)/$$name.log || true; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name TIMED OUT"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    grep -A2 "error trace for" $(MODEL_DIR)/$$name.log | tail -1; \
	    grep -E "(invariant|liveness property) .* (failed|violated)" $(MODEL_DIR)/$$name.log | head -1; \
	    failed=1; \
	  else \
	    echo "model: $$name passed"; \
	  fi; \
	done; \
	exit $$failed

model-tools:
	@for tool in rumur gcc timeout taskset; do \
	  command -v $$tool > /dev/null || { echo "model: $$tool not found (rumur comes in the Debian package rumur)"; exit 1; }; \
	done

.PRECIOUS: $(MODEL_DIR)/%.c

$(MODEL_DIR)/%.c: model/murphi/%.m mk/model.mk | model-tools
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $@"
	rumur --quiet --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "model: compiling $@"
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
