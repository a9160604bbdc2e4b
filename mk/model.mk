# Murphi models of the update protocol

MODEL_DIR := $(BUILD)/model
MODEL_NAMES := $(basename $(notdir $(wildcard model/murphi/*.m)))
MODEL_LIMIT ?= 300
MODEL_CPU ?= 0

# The message models end legally with a management block that has stopped
# sending, so their progress is checked by liveness properties alone.
MODEL_DEADLOCK_cfg_messages := off
MODEL_DEADLOCK_cfg_messages_large := off
MODEL_DEADLOCK_update_pipeline := stuck
MODEL_DEADLOCK_update_pipeline_large := stuck

# Variants are copies of a model with some constants set. A variant with an
# expected error passes only if the checker reports exactly that error. The
# credit rules that count retirements or requests are the two failing rules
# of the design review, and must keep failing.
MODEL_VARIANTS := cfg_messages_large_starving cfg_messages_large_retirement_credits \
  cfg_messages_large_request_credits

MODEL_SOURCE_cfg_messages_large_starving := cfg_messages_large
MODEL_CONSTANTS_cfg_messages_large_starving := PARTS=1 STARVING=true

MODEL_SOURCE_cfg_messages_large_retirement_credits := cfg_messages_large
MODEL_CONSTANTS_cfg_messages_large_retirement_credits := COUNTING=CREDIT_PER_RETIREMENT
MODEL_EXPECT_cfg_messages_large_retirement_credits := liveness property "every request retires" violated

MODEL_SOURCE_cfg_messages_large_request_credits := cfg_messages_large
MODEL_CONSTANTS_cfg_messages_large_request_credits := COUNTING=CREDIT_PER_REQUEST
MODEL_EXPECT_cfg_messages_large_request_credits := request word with the queue full

MODEL_RUNS := $(MODEL_NAMES) $(MODEL_VARIANTS)

.PHONY: model-tools

model: model-tools $(addprefix $(MODEL_DIR)/,$(MODEL_RUNS))
	@failed=0; \
	for name in $(MODEL_RUNS); do \
	  expect=""; \
	  $(foreach variant,$(MODEL_VARIANTS),[ $$name = $(variant) ] && expect='$(MODEL_EXPECT_$(variant))'; ) \
	  echo "model: checking $$name, limit $(MODEL_LIMIT) s"; \
	  status=0; \
	  timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPU) $(MODEL_DIR)/$$name \
	    > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  grep -E "^[[:space:]]*[0-9]+ states, " $(MODEL_DIR)/$$name.log || true; \
	  found=$$(grep -A2 "error trace for" $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  [ -n "$$found" ] || found=$$(grep -E "(invariant|liveness property) .* (failed|violated)" $(MODEL_DIR)/$$name.log | head -1 | sed 's/^[[:space:]]*//; s/:$$//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name TIMED OUT"; failed=1; \
	  elif [ -n "$$expect" ]; then \
	    if [ $$status -ne 0 ] && ! grep -q "No error found" $(MODEL_DIR)/$$name.log \
	       && grep -qF "$$expect" $(MODEL_DIR)/$$name.log; then \
	      echo "model: $$name passed, it finds the expected error: $$found"; \
	    else \
	      echo "model: $$name FAILED (exit $$status), expected the error: $$expect"; \
	      [ -z "$$found" ] || echo "model: $$name found instead: $$found"; \
	      failed=1; \
	    fi; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    [ -z "$$found" ] || echo "$$found"; \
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

# Write a variant, failing if a constant is not set exactly once
MODEL_VARIANT_FILES := $(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODEL_VARIANTS)))

$(MODEL_VARIANT_FILES): $(MODEL_DIR)/%.m: $(wildcard model/murphi/*.m) mk/model.mk
	@mkdir -p $(MODEL_DIR)
	@echo "model: writing $@ from $(MODEL_SOURCE_$*) with $(MODEL_CONSTANTS_$*)"
	@cp model/murphi/$(MODEL_SOURCE_$*).m $@.tmp
	@for setting in $(MODEL_CONSTANTS_$*); do \
	  constant=$${setting%%=*}; value=$${setting#*=}; \
	  if [ "$$(grep -c "^  $$constant: .*;" $@.tmp)" != 1 ]; then \
	    echo "model: constant $$constant is not declared once in $(MODEL_SOURCE_$*)"; rm -f $@.tmp; exit 1; \
	  fi; \
	  sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

$(MODEL_DIR)/%.c: model/murphi/%.m mk/model.mk | model-tools
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $@"
	rumur --quiet --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tools
	@echo "model: generating $@"
	rumur --quiet --threads 1 --deadlock-detection $(MODEL_DEADLOCK_$(MODEL_SOURCE_$*)) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "model: compiling $@"
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
