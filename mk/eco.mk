# ECO 1 of release 1.2 on the routed release 1.1 layouts

# The release 1.1 databases are rebuilt as they are, and the ECO is a stage of
# its own on the partition's final database, written in the flow variant eco1
# beside the released one. The top's layout is not changed, and only its GDS
# is merged again with the changed partition.
ECO_COPY = $(abspath $(BUILD))/eco1
PIPE_ECO = $(PIPE_BUILD)/eco1
PIPE_ECO_RESULTS = $(PIPE_BUILD)/results/asap7/cls_pipe/eco1
PIPE_ECO_LOGS = $(PIPE_BUILD)/logs/asap7/cls_pipe/eco1
PIPE_ECO_REPORTS = $(PIPE_BUILD)/reports/asap7/cls_pipe/eco1
PIPE_ECO_FLOW = $(PIPE_ROUTE_FLOW) FLOW_VARIANT=eco1
PIPE_ECO_VIEWS = $(PIPE_ECO)/views
TOP_ECO = $(TOP_BUILD)/eco1
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/ermera_cls/eco1

.PHONY: synth-cls_pipe-eco1 eco-cls_pipe views-cls_pipe-eco1 gds-ermera_cls-eco1 eco-timing start-ermera_cls-eco1 eco-spares image-eco-cls_pipe \
  signoff-cls_pipe_eco1 signoff-cls_pipe_eco1_1g3 signoff-ermera_cls_eco1 signoff-ermera_cls_eco1_1g3

# Synthesis of the patched RTL
# Sign-off's equivalence and gate-level runs compare the ECO's netlist with it.
ECO_PIPE_SYNTH = $(ECO_COPY)/synth
ECO_PIPE_NETLIST = $(ECO_PIPE_SYNTH)/cls_pipe.v
ECO_PIPE_RTL = $(patsubst rtl/%,$(ECO_COPY)/rtl/%,$(PIPE_RTL))
ECO_PIPE_SYNTH_STAGE = cls_pipe.v+results.txt+stat.txt+estimate.txt:$(call commas,$(ECO_PIPE_RTL) $(SYNTH_SCRIPT) $(PIPE_SDC) mk/eco.mk)

synth-cls_pipe-eco1: eco1-copy
	@mkdir -p $(ECO_PIPE_SYNTH)
	@$(PYTHON) scripts/stage_stamps.py clean $(ECO_PIPE_SYNTH) '$(ECO_PIPE_SYNTH_STAGE)'
	@test -f $(ECO_PIPE_NETLIST) || { echo "synthesis: cls_pipe with ECO 1"; \
	  SYNTH_TOP=cls_pipe SYNTH_OUT=$(ECO_PIPE_SYNTH) SYNTH_SOURCES="$(ECO_PIPE_RTL)" SYNTH_SDC=$(PIPE_SDC) \
	  SYNTH_BLACKBOXES= SYNTH_KEEP_MODULES="$(PIPE_KEEP_MODULES)" SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  SYNTH_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef CLS_SCAN_EN_FREE=1 \
	  $(SYNTHESIZE) > $(ECO_PIPE_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_PIPE_SYNTH)/synth.log; exit 1; }; }
	@$(PYTHON) scripts/stage_stamps.py mark $(ECO_PIPE_SYNTH) '$(ECO_PIPE_SYNTH_STAGE)'
	@cat $(ECO_PIPE_SYNTH)/results.txt

# Spare gates, new connections and routing of the touched nets
# The stage starts from the released final database and writes 6_1_fill.odb
# of the variant, which the flow's final stage turns into the DEF, netlist,
# parasitics and GDS.
PIPE_ECO_STAGES = \
  6_1_fill.odb+6_1_fill.sdc+6_final.sdc:$(call commas,$(PIPE_RESULTS)/6_final.odb $(PIPE_RESULTS)/6_final.sdc $(PIPE_RESULTS)/6_final.spef \
    flow/cls_pipe/eco1.tcl $(PIPE_ROUTE_CONFIG) $(PIPE_SDC)) \
  6_final.odb+6_final.def+6_final.v+6_final.spef: \
  6_final.gds: \
  $(PIPE_ECO)/final.def+$(PIPE_ECO)/final.gds+$(PIPE_ECO)/final.v+$(PIPE_ECO)/final.spef:scripts/gds_pins.py,scripts/check_bands.py
PIPE_ECO_MARK = $(PYTHON) scripts/stage_stamps.py mark $(PIPE_ECO_RESULTS) $(PIPE_ECO_STAGES)

eco-cls_pipe: final-cls_pipe
	@mkdir -p $(PIPE_ECO_RESULTS)
	@$(PYTHON) scripts/stage_stamps.py clean $(PIPE_ECO_RESULTS) $(PIPE_ECO_STAGES)
	@test -f $(PIPE_ECO_RESULTS)/6_1_fill.odb || { \
	  $(PIPE_ECO_FLOW) run RUN_SCRIPT=$(abspath flow/cls_pipe/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1 \
	    ECO_START=$(PIPE_RESULTS)/6_final.odb ECO_START_SPEF=$(PIPE_RESULTS)/6_final.spef > /dev/null; \
	  test -f $(PIPE_ECO_RESULTS)/6_1_fill.odb || { tail -20 $(PIPE_ECO_LOGS)/6_0_eco1.log; exit 1; }; \
	  cp $(PIPE_RESULTS)/6_final.sdc $(PIPE_ECO_RESULTS)/6_1_fill.sdc; \
	  cp $(PIPE_RESULTS)/6_final.sdc $(PIPE_ECO_RESULTS)/6_final.sdc; }
	@grep -h '^eco1: ' $(PIPE_ECO_LOGS)/6_0_eco1.log
	@$(PIPE_ECO_MARK)
	@test -f $(PIPE_ECO_RESULTS)/6_final.odb || $(PIPE_ECO_FLOW) do-6_report
	@$(PIPE_ECO_MARK)
	@test -f $(PIPE_ECO_RESULTS)/6_final.gds || $(PIPE_ECO_FLOW) do-gds
	@$(PIPE_ECO_MARK)
	@test -f $(PIPE_ECO)/final.def || ( mkdir -p $(PIPE_ECO) && \
	  $(PYTHON) scripts/check_bands.py --def $(PIPE_ECO_RESULTS)/6_final.def --bands $(PIPE_PLACED).def && \
	  $(PYTHON) scripts/gds_pins.py $(PIPE_ECO_RESULTS)/6_final.gds $(PIPE_ECO)/final.gds && \
	  cp $(PIPE_ECO_RESULTS)/6_final.v $(PIPE_ECO)/final.v && cp $(PIPE_ECO_RESULTS)/6_final.spef $(PIPE_ECO)/final.spef && \
	  cp $(PIPE_ECO_RESULTS)/6_final.def $(PIPE_ECO)/final.def )
	@$(PIPE_ECO_MARK)
	@echo "eco: cls_pipe with ECO 1 written to $(PIPE_ECO)/final.def and final.gds"

# Views of the changed partition for the top
# Each corner's timing view comes from a session of its own, as for the
# release. The abstract must equal release 1.1's, since no pin or blockage moved.
PIPE_ECO_VIEW_STAGE = cls_pipe.lef+cls_pipe_slow.lib+cls_pipe_fast.lib+cls_pipe_typical.lib+cls_pipe.gds+cls_pipe.v+cls_pipe.spef:$(call commas,\
  $(PIPE_ECO_RESULTS)/6_final.odb $(PIPE_ECO)/final.gds $(PIPE_ECO)/final.spef $(PIPE_SDC) flow/ermera_cls/partition_views.tcl flow/cls_pipe/wire_rc.tcl)

PIPE_ECO_VIEW = test -f $(PIPE_ECO_VIEWS)/cls_pipe_$(1).lib || { \
  VIEWS_DIR=$(PIPE_ECO_VIEWS) VIEW_CORNER=$(1) ABSTRACT_CORNER=slow VIEW_DB=$(PIPE_ECO_RESULTS)/6_final.odb \
  VIEW_SPEF=$(PIPE_ECO)/final.spef VIEW_SDC=$(abspath $(PIPE_SDC)) VIEW_RC=$(abspath flow/cls_pipe/wire_rc.tcl) \
  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$(PIPE_FINAL_LIBS_$(1)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib" \
  $(OPENROAD_EXE) -exit -threads $(FLOW_THREADS) flow/ermera_cls/partition_views.tcl \
    > $(PIPE_ECO_VIEWS)/views_$(1).log 2>&1 || { tail -20 $(PIPE_ECO_VIEWS)/views_$(1).log; exit 1; }; \
  grep '^views:' $(PIPE_ECO_VIEWS)/views_$(1).log; \
  grep -q 'timing *()' $(PIPE_ECO_VIEWS)/cls_pipe_$(1).lib || { \
    echo "views: FAIL, cls_pipe_$(1).lib has no timing arcs"; rm $(PIPE_ECO_VIEWS)/cls_pipe_$(1).lib; exit 1; }; }

views-cls_pipe-eco1: eco-cls_pipe views-cls_pipe
	@mkdir -p $(PIPE_ECO_VIEWS)
	@$(PYTHON) scripts/stage_stamps.py clean $(PIPE_ECO_VIEWS) '$(PIPE_ECO_VIEW_STAGE)'
	@$(call PIPE_ECO_VIEW,slow)
	@$(call PIPE_ECO_VIEW,fast)
	@$(call PIPE_ECO_VIEW,typical)
	@cmp $(PIPE_ECO_VIEWS)/cls_pipe.lef $(PIPE_FINAL_VIEWS)/cls_pipe.lef || { \
	  echo "views: FAIL, the abstract of the ECO differs from release 1.1's"; exit 1; }
	@cp $(PIPE_ECO)/final.gds $(PIPE_ECO_VIEWS)/cls_pipe.gds
	@cp $(PIPE_ECO)/final.v $(PIPE_ECO_VIEWS)/cls_pipe.v
	@cp $(PIPE_ECO)/final.spef $(PIPE_ECO_VIEWS)/cls_pipe.spef
	@$(PYTHON) scripts/stage_stamps.py mark $(PIPE_ECO_VIEWS) '$(PIPE_ECO_VIEW_STAGE)'
	@echo "views: cls_pipe with ECO 1 in $(PIPE_ECO_VIEWS), abstract equal to release 1.1's"

# GDS of the top with the changed partition
# The top's routed DEF is release 1.1's, merged with the new partition GDS.
TOP_ECO_GDS_STAGE = 6_final.gds:$(TOP_RESULTS)/6_final.def,$(PIPE_ECO_VIEWS)/cls_pipe.gds,$(PIPE_ECO_VIEWS)/cls_pipe.lef

gds-ermera_cls-eco1: views-cls_pipe-eco1 final-ermera_cls
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO) $(TOP_BUILD)/logs/asap7/ermera_cls/eco1
	@$(PYTHON) scripts/stage_stamps.py clean $(TOP_ECO_RESULTS) '$(TOP_ECO_GDS_STAGE)'
	@cmp -s $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def || cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def
	@test -f $(TOP_ECO_RESULTS)/6_final.gds || $(TOP_ROUTE_FLOW) FLOW_VARIANT=eco1 PIPE_VIEWS=$(PIPE_ECO_VIEWS) do-gds
	@$(PYTHON) scripts/stage_stamps.py mark $(TOP_ECO_RESULTS) '$(TOP_ECO_GDS_STAGE)'
	@cmp -s $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO)/final.gds || cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO)/final.gds
	@echo "eco: ermera_cls GDS with the ECO 1 partition written to $(TOP_ECO)/final.gds"

# Start of the top's frozen check
# The check compares the signed-off DEF with release 1.1's routed database. It
# reads the database through open OpenROAD, which can't read the layout tool's
# schema, so the start is that database written out as DEF.
TOP_ECO_START_STAGE = start.def:$(TOP_RESULTS)/6_final.odb,flow/ermera_cls/start_def.tcl

start-ermera_cls-eco1: final-ermera_cls
	@mkdir -p $(TOP_ECO)
	@$(PYTHON) scripts/stage_stamps.py clean $(TOP_ECO) '$(TOP_ECO_START_STAGE)'
	@test -f $(TOP_ECO)/start.def || { \
	  START_DB=$(TOP_RESULTS)/6_final.odb START_DEF=$(TOP_ECO)/start.def $(OPENROAD_EXE) -exit -threads 4 \
	    flow/ermera_cls/start_def.tcl > $(TOP_ECO)/start.log 2>&1 || { tail -20 $(TOP_ECO)/start.log; exit 1; }; \
	  grep '^start:' $(TOP_ECO)/start.log; }
	@$(PYTHON) scripts/stage_stamps.py mark $(TOP_ECO) '$(TOP_ECO_START_STAGE)'

# Sign-off of the ECO at both grades
# The partition's runs come first, because the top's levels check reads them.
signoff-cls_pipe_eco1: views-cls_pipe-eco1 synth-cls_pipe-eco1
	signoff run signoff/cls_pipe_eco1.toml -j $(FLOW_THREADS) -D build_dir=$(BUILD) \
	  --out $(BUILD)/signoff_cls_pipe_eco1 $(SIGNOFF_FLAGS)

signoff-cls_pipe_eco1_1g3: views-cls_pipe-eco1 synth-cls_pipe-eco1
	signoff run signoff/cls_pipe_eco1_1g3.toml -j $(FLOW_THREADS) -D build_dir=$(BUILD) \
	  --out $(BUILD)/signoff_cls_pipe_eco1_1g3 $(SIGNOFF_FLAGS)

signoff-ermera_cls_eco1: gds-ermera_cls-eco1 start-ermera_cls-eco1
	signoff run signoff/ermera_cls_eco1.toml -j 12 -D build_dir=$(BUILD) \
	  --out $(BUILD)/signoff_ermera_cls_eco1 $(SIGNOFF_FLAGS)

signoff-ermera_cls_eco1_1g3: gds-ermera_cls-eco1 start-ermera_cls-eco1
	signoff run signoff/ermera_cls_eco1_1g3.toml -j 12 -D build_dir=$(BUILD) \
	  --out $(BUILD)/signoff_ermera_cls_eco1_1g3 $(SIGNOFF_FLAGS)

# Merge paths before and after the ECO at both grades
PIPE_ECO_TIMING = $(PIPE_ECO)/timing
eco-timing: eco-cls_pipe
	@mkdir -p $(PIPE_ECO_TIMING)
	@for grade in $(GRADES); do \
	  for layout in release eco1; do \
	    if [ $$layout = release ]; then db=$(PIPE_RESULTS)/6_final.odb; spef=$(PIPE_FINAL).spef; \
	    else db=$(PIPE_ECO_RESULTS)/6_final.odb; spef=$(PIPE_ECO)/final.spef; fi; \
	    $(PIPE_ECO_FLOW) CLS_GRADE=$$grade run RUN_SCRIPT=$(abspath flow/cls_pipe/eco1_timing.tcl) \
	      RUN_LOG_NAME_STEM=6_5_timing_$${layout}_$$grade TIMING_DB=$$db TIMING_SPEF=$$spef TIMING_LABEL=$$layout \
	      TIMING_REPORT=$(PIPE_ECO_TIMING)/$${layout}_$$grade.tsv > /dev/null; \
	    test -s $(PIPE_ECO_TIMING)/$${layout}_$$grade.tsv || { \
	      tail -20 $(PIPE_ECO_LOGS)/6_5_timing_$${layout}_$$grade.log; exit 1; }; \
	    grep -h '^eco1 timing: ' $(PIPE_ECO_LOGS)/6_5_timing_$${layout}_$$grade.log; \
	  done; \
	done

# Spare cells used and left, for the integration notes
ECO_SPARES_RUN ?= cls_pipe_eco1_1
eco-spares: eco-cls_pipe
	$(PYTHON) scripts/eco_spares.py --partition $(PIPE_ECO)/final.v --top $(TOP_FINAL).v \
	  --gates $(PIPE_ECO_REPORTS)/eco1_gates.tsv --run $(ECO_SPARES_RUN) --out doc/integration_eco1_spares.rst

# Picture of the ECO's nets on the partition
image-eco-cls_pipe: eco-cls_pipe
	@QT_QPA_PLATFORM=offscreen LAYOUT=$(PIPE_ECO)/final IMAGE=$(abspath doc/images/cls_pipe_eco1.png) \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/scripts/eco_image.tcl > $(PIPE_ECO)/image.log 2>&1 \
	  || { tail -20 $(PIPE_ECO)/image.log; exit 1; }
	@grep '^image:' $(PIPE_ECO)/image.log
