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

# Both run after the sign-off runs in make signoff
SIGNOFF_EXTRA_CHECKS += power-breakdown place-power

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

# Power of the placed partition at both grades
# Placement is judged with the workload's activity of a sign-off run of the
# partition, by default the last one of 1g3. PLACE_POWER_DB and
# PLACE_POWER_ACTIVITY point it at another placement or run.
PLACE_POWER_DB ?= $(PIPE_RESULTS)/3_place.odb
PLACE_POWER_ACTIVITY ?= $(BUILD)/signoff_cls_pipe_1g3/activity/activity.tcl
PLACE_POWER_SRAM_MW = $(shell sed -n 's/^macro_mw.fakeram_256x64 *= *//p' signoff/cls_pipe.limits.toml)
PLACE_POWER_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*))) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: place-power
place-power:
	@test -f $(PLACE_POWER_DB) || { echo "place power: no placed partition $(PLACE_POWER_DB)"; exit 1; }
	@test -f $(PLACE_POWER_ACTIVITY) || { echo "place power: no activity $(PLACE_POWER_ACTIVITY)"; exit 1; }
	@test -n "$(PLACE_POWER_SRAM_MW)" || { echo "place power: no SRAM power in the limits"; exit 1; }
	@mkdir -p $(POWER_OUT)
	@for grade in $(GRADES); do \
	  CLS_GRADE=$$grade POWER_LIBS="$(PLACE_POWER_LIBS)" POWER_DB=$(PLACE_POWER_DB) POWER_SDC=$(abspath $(PIPE_SDC)) \
	    POWER_RC=$(abspath flow/cls_pipe/wire_rc.tcl) POWER_ACTIVITY=$(abspath $(PLACE_POWER_ACTIVITY)) POWER_SRAM_MW=$(PLACE_POWER_SRAM_MW) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_EXE) -exit -threads 1 flow/scripts/place_power.tcl \
	    > $(POWER_OUT)/place_power_$$grade.log 2>&1 || { tail -5 $(POWER_OUT)/place_power_$$grade.log; exit 1; }; \
	  grep '^place power: [0-9]' $(POWER_OUT)/place_power_$$grade.log | sed "s/^place power:/place power $$grade:/"; \
	done
