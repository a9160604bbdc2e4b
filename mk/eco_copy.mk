# Patched copy of release 1.2 (ECO 1)

ECO1_DIR = $(BUILD)/eco1
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch
ECO1_SOURCES = $(sort $(wildcard rtl/* tb/* model/*.py model/murphi/*))
ECO1_VECTORS = tests/cases/cls_vectors_eco1.hex
ECO1_VECTOR_SEED = 1
ECO1_DESIGNS = designs/ermera_cls_eco1.json designs/ermera_cls_eco1_1g3.json

# The released bench keeps $(BUILD)/bench, so the patched one builds and logs apart
ECO1_BENCH_DIR = $(ECO1_DIR)/bench

.PHONY: eco1-copy eco1-vectors bench-eco1 bench-eco1-negative

# Copy rtl/, tb/ and model/ and apply the three patches, each of which must apply
# exactly, without offset or fuzz. The copy is redone when the sums of the sources,
# the patches or this file differ from those stored with the last good copy. Dates
# are not compared, because a checkout gives every file a new one.
eco1-copy:
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(ECO1_SOURCES) $(ECO1_PATCHES) mk/eco_copy.mk > $(ECO1_DIR)/sources.new
	@if cmp -s $(ECO1_DIR)/sources.new $(ECO1_DIR)/sources.sha256; then \
	  rm -f $(ECO1_DIR)/sources.new; \
	  echo "eco1-copy: $(ECO1_DIR) matches the sources and patches"; \
	else \
	  echo "eco1-copy: copying rtl/, tb/ and model/ into $(ECO1_DIR)"; \
	  rm -rf $(ECO1_DIR)/sources.sha256 $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model; \
	  mkdir -p $(ECO1_DIR)/model; \
	  cp -r rtl tb $(ECO1_DIR)/; \
	  cp -r model/*.py model/murphi $(ECO1_DIR)/model/; \
	  for patch_file in $(ECO1_PATCHES); do \
	    echo "eco1-copy: applying $$patch_file"; \
	    patch -d $(ECO1_DIR) -p1 --batch --fuzz=0 --dry-run < $$patch_file > $(ECO1_DIR)/patch.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || grep -Eiq 'offset|fuzz|failed|reversed|skipping' $(ECO1_DIR)/patch.log; then \
	      cat $(ECO1_DIR)/patch.log; \
	      echo "eco1-copy: $$patch_file does not apply exactly to the sources"; \
	      exit 1; \
	    fi; \
	    patch -d $(ECO1_DIR) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file > $(ECO1_DIR)/patch.log 2>&1 \
	      || { cat $(ECO1_DIR)/patch.log; exit 1; }; \
	    sed 's/^/eco1-copy:   /' $(ECO1_DIR)/patch.log; \
	  done; \
	  if [ -n "$$(find $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model -name '*.rej' -o -name '*.orig')" ]; then \
	    echo "eco1-copy: rejected hunks left in $(ECO1_DIR)"; \
	    exit 1; \
	  fi; \
	  mv $(ECO1_DIR)/sources.new $(ECO1_DIR)/sources.sha256; \
	  echo "eco1-copy: $(ECO1_DIR) is ready"; \
	fi

# Regenerate release 1.2's vectors with the patched model and compare them with
# the committed file. The model writes its own command into the file's first line,
# so it runs from a folder laid out like the repository.
eco1-vectors: eco1-copy
	@mkdir -p $(ECO1_DIR)/vectors/tests/cases
	@echo "eco1-vectors: self-test of the patched model"
	@$(PYTHON) $(ECO1_DIR)/model/cls_model.py --self-test > $(ECO1_DIR)/vectors/self_test.log 2>&1; \
	  status=$$?; grep FAILED $(ECO1_DIR)/vectors/self_test.log; tail -1 $(ECO1_DIR)/vectors/self_test.log; \
	  [ $$status -eq 0 ] || { echo "eco1-vectors: the patched model fails its self-test"; exit 1; }
	@cd $(ECO1_DIR)/vectors && $(PYTHON) $(abspath $(ECO1_DIR))/model/cls_model.py \
	  --vectors $(ECO1_VECTORS) --seed $(ECO1_VECTOR_SEED)
	@if cmp -s $(ECO1_DIR)/vectors/$(ECO1_VECTORS) $(ECO1_VECTORS); then \
	  echo "eco1-vectors: $(ECO1_VECTORS) matches the patched model"; \
	else \
	  diff $(ECO1_VECTORS) $(ECO1_DIR)/vectors/$(ECO1_VECTORS) | head -10; \
	  echo "eco1-vectors: $(ECO1_VECTORS) differs from the patched model's vectors"; \
	  echo "eco1-vectors: regenerate it with the command in its first line"; \
	  exit 1; \
	fi

# Every run of both speed grades on the patched copy
bench-eco1: eco1-copy
	@failed=""; \
	for design in $(ECO1_DESIGNS); do \
	  $(MAKE) --no-print-directory bench BENCH_DESIGN=$$design BENCH_DIR=$(ECO1_BENCH_DIR) \
	    || failed="$$failed $$design"; \
	done; \
	test -z "$$failed" || { echo "bench-eco1: failed in$$failed"; exit 1; }

# The partition's runs with the port check of the patched testbench bound into
# every cls_pipe (tb/cls_pipe_port_check.sv of the copy). The sign-off command's
# bench may not reach inside the design under test, so the check runs here, on a
# design file written into the build folder from the partition's ones, which
# adds it to the bench's files. ECO1_PORTS_RTL names another RTL folder, as for
# the negative run below.
ECO1_PORTS_DIR = $(ECO1_DIR)/ports
ECO1_PORTS_RTL ?= $(ECO1_DIR)/rtl
ECO1_PORTS_DESIGNS = designs/cls_pipe_eco1.json designs/cls_pipe_eco1_1g3.json

.PHONY: bench-eco1-ports

bench-eco1-ports: eco1-copy
	@test -s $(ECO1_DIR)/tb/cls_pipe_port_check.sv || { echo "bench-eco1-ports: no port check in $(ECO1_DIR)/tb"; exit 1; }
	@mkdir -p $(ECO1_PORTS_DIR)
	@failed=""; \
	for design in $(ECO1_PORTS_DESIGNS); do \
	  name=$$(basename $$design .json)_ports; \
	  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace("$(ECO1_DIR)/rtl/", sys.argv[3].rstrip("/") + "/") for f in d["files"]]; \
	    d["bench"]["files"].append("$(ECO1_DIR)/tb/cls_pipe_port_check.sv"); \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $$design $(ECO1_PORTS_DIR)/$$name.json $(ECO1_PORTS_RTL) || exit 1; \
	  $(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO1_PORTS_DIR)/$$name.json BENCH_DIR=$(ECO1_PORTS_DIR) \
	    || failed="$$failed $$design"; \
	done; \
	test -z "$$failed" || { echo "bench-eco1-ports: failed in$$failed"; exit 1; }; \
	echo "bench-eco1-ports: every partition run passes with the port check"

# The patched testbench on release 1.1's RTL must fail, or it does not see the
# new merge. The bench target's own verdict is inverted here.
ECO1_NEGATIVE_DIR = $(ECO1_DIR)/negative
ECO1_NEGATIVE_RTL = rtl

bench-eco1-negative: eco1-copy
	@rm -rf $(ECO1_NEGATIVE_DIR)
	@mkdir -p $(ECO1_NEGATIVE_DIR)/rtl
	@cp $(ECO1_NEGATIVE_RTL)/*.sv $(ECO1_NEGATIVE_DIR)/rtl/
	@sed 's|$(ECO1_DIR)/rtl/|$(ECO1_NEGATIVE_DIR)/rtl/|' designs/ermera_cls_eco1.json \
	  > $(ECO1_NEGATIVE_DIR)/ermera_cls_negative.json
	@grep -q '$(ECO1_NEGATIVE_DIR)/rtl/' $(ECO1_NEGATIVE_DIR)/ermera_cls_negative.json \
	  || { echo "bench-eco1-negative: no RTL path replaced in the design file"; exit 1; }
	@if $(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO1_NEGATIVE_DIR)/ermera_cls_negative.json \
	    BENCH_DIR=$(ECO1_NEGATIVE_DIR)/bench; then \
	  echo "bench-eco1-negative: the patched testbench passes the RTL of $(ECO1_NEGATIVE_RTL)/"; exit 1; \
	else \
	  echo "bench-eco1-negative: the patched testbench fails the RTL of $(ECO1_NEGATIVE_RTL)/, as it must"; \
	fi
