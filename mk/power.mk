# Power breakdown of the sign-off runs

# Read another build's runs with POWER_BUILD, and runs of another configuration
# with POWER_SUFFIX (release 1.2: POWER_BUILD=/var/cache/ermera/s8/ms7/build
# POWER_SUFFIX=_eco1). The tables go to build/power in either case.
POWER_BUILD ?= $(BUILD)
POWER_SUFFIX ?=
POWER_OUT ?= $(BUILD)/power
POWER_PIPE = $(POWER_BUILD)/signoff_cls_pipe$(POWER_SUFFIX)
POWER_TOP = $(POWER_BUILD)/signoff_ermera_cls$(POWER_SUFFIX)

.PHONY: power-breakdown

# Split each level's power at both grades
# The top counts each partition with the partition's run of its grade, so the
# top of each grade is read with that partition folder.
power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py $(POWER_PIPE) --limits signoff/cls_pipe.limits.toml \
	  -o $(POWER_OUT)/cls_pipe$(POWER_SUFFIX).rst
	$(PYTHON) scripts/power_breakdown.py $(POWER_PIPE)_1g3 --limits signoff/cls_pipe_1g3.limits.toml \
	  -o $(POWER_OUT)/cls_pipe$(POWER_SUFFIX)_1g3.rst
	$(PYTHON) scripts/power_breakdown.py $(POWER_TOP) --partition $(POWER_PIPE) \
	  -o $(POWER_OUT)/ermera_cls$(POWER_SUFFIX).rst
	$(PYTHON) scripts/power_breakdown.py $(POWER_TOP)_1g3 --partition $(POWER_PIPE)_1g3 \
	  -o $(POWER_OUT)/ermera_cls$(POWER_SUFFIX)_1g3.rst
