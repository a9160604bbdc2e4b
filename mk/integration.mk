# Tables of the integration notes

# Name the runs that made the layouts, because the tables cite them. A copy of
# a run's files can stand in through the file variables below.
INTEGRATION_TOP_RUN ?= ermera_cls_route_9
INTEGRATION_PIPE_RUN ?= cls_pipe_route_3
INTEGRATION_BUDGET_RUN ?= make_signoff_11
INTEGRATION_TOP_SIGNOFF_RUN ?= make_signoff_11
INTEGRATION_PIPE_SIGNOFF_RUN ?= make_signoff_11

# Every speed grade's sign-off reports and budgets
# The layouts and the clock insertion are the same at every grade, and the
# tables give what differs (periods, power, IR drop, margins) for each.
INTEGRATION_GRADES ?= $(GRADES)
integration_each = $(foreach grade,$(INTEGRATION_GRADES),$(grade)=$(call $(1),$(grade)))
integration_top_report = $(BUILD)/signoff_ermera_cls$(call grade_suffix,$(1))/report.json
integration_pipe_report = $(BUILD)/signoff_cls_pipe$(call grade_suffix,$(1))/report.json
integration_signoff = signoff/ermera_cls$(call grade_suffix,$(1)).toml

INTEGRATION = $(abspath $(BUILD))/integration
INTEGRATION_JOBS = 4
INTEGRATION_DEF ?= $(TOP_FINAL).def
INTEGRATION_NETLIST ?= $(TOP_FINAL).v
INTEGRATION_SPEF ?= $(TOP_FINAL).spef
INTEGRATION_PLACED_DEF ?= $(TOP_PLACED).def
INTEGRATION_PIPE_DEF ?= $(PIPE_FINAL).def
INTEGRATION_CLOCK_LOGS ?= $(TOP_LOGS)/4_1_cts.log
INTEGRATION_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.json
INTEGRATION_PIPE_CHAINS ?= $(PIPE_BUILD)/scan_chains.json
INTEGRATION_SOURCES ?= $(TOP_BUILD)/power_sources.toml
INTEGRATION_TOP_REPORTS ?= $(call integration_each,integration_top_report)
INTEGRATION_PIPE_REPORTS ?= $(call integration_each,integration_pipe_report)
INTEGRATION_BUDGETS ?= $(call integration_each,budget_folder)
INTEGRATION_SIGNOFF ?= $(call integration_each,integration_signoff)
INTEGRATION_VIEWS ?= $(PIPE_FINAL_VIEWS)
INTEGRATION_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
INTEGRATION_DOC ?= doc
INTEGRATION_FLAGS ?=

.PHONY: integration-tables

# Write the generated parts of the integration notes
# Nothing here rebuilds a layout: the target reads what the last runs left, and
# fails where a file is missing or a figure can't be read.
integration-tables:
	@$(PYTHON) scripts/integration_tables.py --def $(INTEGRATION_DEF) --netlist $(INTEGRATION_NETLIST) \
	  --spef $(INTEGRATION_SPEF) --placed-def $(INTEGRATION_PLACED_DEF) --partition-def $(INTEGRATION_PIPE_DEF) \
	  --partition-lef $(INTEGRATION_VIEWS)/cls_pipe.lef --tech-lef $(INTEGRATION_TECH_LEF) \
	  --clock-log $(INTEGRATION_CLOCK_LOGS) --top-chains $(INTEGRATION_TOP_CHAINS) \
	  --partition-chains $(INTEGRATION_PIPE_CHAINS) --sources $(INTEGRATION_SOURCES) \
	  --top-report $(INTEGRATION_TOP_REPORTS) --partition-report $(INTEGRATION_PIPE_REPORTS) \
	  --budgets $(INTEGRATION_BUDGETS) --signoff $(INTEGRATION_SIGNOFF) --sta $(STA) --jobs $(INTEGRATION_JOBS) \
	  $(foreach corner,slow typical fast,--cells-$(corner) "$(PIPE_FINAL_LIBS_$(corner))" \
	    --view-$(corner) $(INTEGRATION_VIEWS)/cls_pipe_$(corner).lib) \
	  --top-run $(INTEGRATION_TOP_RUN) --partition-run $(INTEGRATION_PIPE_RUN) --budget-run $(INTEGRATION_BUDGET_RUN) \
	  --top-signoff-run $(INTEGRATION_TOP_SIGNOFF_RUN) --partition-signoff-run $(INTEGRATION_PIPE_SIGNOFF_RUN) \
	  --build $(INTEGRATION) --out $(INTEGRATION_DOC) $(INTEGRATION_FLAGS)
