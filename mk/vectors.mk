# Vectors of the reference model

VECTORS_MODEL ?= model/cls_model.py
VECTORS_NAME = cls_vectors_eco1.hex
VECTORS_FILE ?= tests/cases/$(VECTORS_NAME)
VECTORS_SEED = 1
VECTORS_DIR = $(BUILD)/vectors
VECTORS_OUT = $(VECTORS_DIR)/$(VECTORS_NAME)

.PHONY: vectors-check

# Regenerate release 1.2's vectors and compare them with the committed file.
# The file's first line names the generator as it ran for release 1.2, a
# patched copy of the model, so only the records after it are compared.
vectors-check:
	@test -s $(VECTORS_FILE) || { echo "vectors-check: FAIL, missing $(VECTORS_FILE)"; exit 1; }
	@rm -rf $(VECTORS_DIR) && mkdir -p $(VECTORS_DIR)

# Run the model's own checks
	@echo "vectors-check: self-test of $(VECTORS_MODEL)"
	@$(PYTHON) $(VECTORS_MODEL) --self-test > $(VECTORS_DIR)/self_test.log 2>&1; \
	  status=$$?; grep FAILED $(VECTORS_DIR)/self_test.log; tail -1 $(VECTORS_DIR)/self_test.log; \
	  [ $$status -eq 0 ] || { echo "vectors-check: FAIL, the model fails its self-test"; exit 1; }

# Write the vectors
	@echo "vectors-check: writing $(VECTORS_OUT) with seed $(VECTORS_SEED)"
	@$(PYTHON) $(VECTORS_MODEL) --vectors $(VECTORS_OUT) --seed $(VECTORS_SEED) > $(VECTORS_DIR)/vectors.log 2>&1 \
	  || { tail -20 $(VECTORS_DIR)/vectors.log; echo "vectors-check: FAIL, the model wrote no vectors"; exit 1; }
	@test -s $(VECTORS_OUT) || { echo "vectors-check: FAIL, the model left $(VECTORS_OUT) empty"; exit 1; }
	@tail -1 $(VECTORS_DIR)/vectors.log | sed 's/^/vectors-check: /'

# Compare every record after the first line
	@sed '1s/.*/first line not compared/' $(VECTORS_FILE) > $(VECTORS_DIR)/committed.records
	@sed '1s/.*/first line not compared/' $(VECTORS_OUT) > $(VECTORS_DIR)/model.records
	@if cmp -s $(VECTORS_DIR)/committed.records $(VECTORS_DIR)/model.records; then \
	  echo "vectors-check: PASS, lines 2 to $$(wc -l < $(VECTORS_FILE)) of $(VECTORS_FILE) equal the model's"; \
	else \
	  diff $(VECTORS_DIR)/committed.records $(VECTORS_DIR)/model.records | head -10; \
	  echo "vectors-check: FAIL, $(VECTORS_FILE) differs from the model's vectors after its first line"; \
	  exit 1; \
	fi

# Vectors of the large-table derivative
VECTORS_LARGE_NAME = cls_vectors_large.hex
VECTORS_LARGE_FILE ?= tests/cases/$(VECTORS_LARGE_NAME)
VECTORS_LARGE_DIR = $(BUILD)/vectors_large
VECTORS_LARGE_OUT = $(VECTORS_LARGE_DIR)/$(VECTORS_LARGE_NAME)

.PHONY: vectors-check-large
ci-function: vectors-check-large

# Regenerate the derivative's vectors with the large parameters and compare
# them with the committed file. The first line names the output path of its
# own run, so only the lines after it are compared.
vectors-check-large:
	@test -s $(VECTORS_LARGE_FILE) || { echo "vectors-check-large: FAIL, missing $(VECTORS_LARGE_FILE)"; exit 1; }
	@rm -rf $(VECTORS_LARGE_DIR) && mkdir -p $(VECTORS_LARGE_DIR)

# Run the model's own checks with both parameter sets
	@echo "vectors-check-large: self-test of $(VECTORS_MODEL)"
	@$(PYTHON) $(VECTORS_MODEL) --self-test > $(VECTORS_LARGE_DIR)/self_test.log 2>&1; \
	  status=$$?; grep FAILED $(VECTORS_LARGE_DIR)/self_test.log; tail -1 $(VECTORS_LARGE_DIR)/self_test.log; \
	  [ $$status -eq 0 ] || { echo "vectors-check-large: FAIL, the model fails its self-test"; exit 1; }

# Write the vectors
	@echo "vectors-check-large: writing $(VECTORS_LARGE_OUT) with seed $(VECTORS_SEED)"
	@$(PYTHON) $(VECTORS_MODEL) --large --vectors $(VECTORS_LARGE_OUT) --seed $(VECTORS_SEED) > $(VECTORS_LARGE_DIR)/vectors.log 2>&1 \
	  || { tail -20 $(VECTORS_LARGE_DIR)/vectors.log; echo "vectors-check-large: FAIL, the model wrote no vectors"; exit 1; }
	@test -s $(VECTORS_LARGE_OUT) || { echo "vectors-check-large: FAIL, the model left $(VECTORS_LARGE_OUT) empty"; exit 1; }
	@tail -1 $(VECTORS_LARGE_DIR)/vectors.log | sed 's/^/vectors-check-large: /'

# Compare every line after the first
	@tail -n +2 $(VECTORS_LARGE_FILE) > $(VECTORS_LARGE_DIR)/committed.records
	@tail -n +2 $(VECTORS_LARGE_OUT) > $(VECTORS_LARGE_DIR)/model.records
	@if cmp -s $(VECTORS_LARGE_DIR)/committed.records $(VECTORS_LARGE_DIR)/model.records; then \
	  echo "vectors-check-large: PASS, lines 2 to $$(wc -l < $(VECTORS_LARGE_FILE)) of $(VECTORS_LARGE_FILE) equal the model's"; \
	else \
	  diff $(VECTORS_LARGE_DIR)/committed.records $(VECTORS_LARGE_DIR)/model.records | head -10; \
	  echo "vectors-check-large: FAIL, $(VECTORS_LARGE_FILE) differs from the model's vectors after its first line"; \
	  exit 1; \
	fi
