# Release 2.1's netlists from the parameterized RTL

# Synthesis of release 2.1's parameters must give the released netlists byte
# for byte, since make lays release 2.1 out from them and sign-off holds the
# committed views equal to the rebuilt ones. The partition's netlist is release
# 2.0's. The top's is that of run ermera_cls_route_9, with the configuration
# decoder of commit 4cb9553.
RELEASE_PIPE_SHA256 = 327da00f7cf300fff3c5a45bbd5d744ca4e0771efafd64e42b1eb4376ff6bc4f
RELEASE_TOP_SHA256 = ec9f35a9654af49dc1f2bf3b133c84dbd3d2b9005699971a363888026e62e4b7
RELEASE_DIR = $(BUILD)/release_netlists
RELEASE_RTL = $(RTL_DIR)/cls_cfg_decoder.sv $(RTL_DIR)/cls_clock_gate.sv $(RTL_DIR)/cls_level.sv \
  $(RTL_DIR)/cls_pipe.sv $(RTL_DIR)/cls_readback.sv $(RTL_DIR)/cls_reset_sync.sv $(RTL_DIR)/cls_row_station.sv \
  $(RTL_DIR)/cls_sram_256x64.sv $(RTL_DIR)/cls_update.sv $(RTL_DIR)/ermera_cls.sv

.PHONY: release-netlists

# Synthesize both levels as the layout flow does, the top against the committed
# slow view of the partition, which equals the routed partition's
release-netlists:
	@for file in $(RELEASE_RTL); do test -s $$file || { echo "release-netlists: FAIL, missing $$file"; exit 1; }; done
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/cls_pipe $(RELEASE_DIR)/ermera_cls
	@echo "release-netlists: synthesis of cls_pipe from $(RTL_DIR)"
	@SYNTH_TOP=cls_pipe SYNTH_OUT=$(RELEASE_DIR)/cls_pipe SYNTH_SOURCES="$(RELEASE_RTL)" SYNTH_SDC=$(PIPE_SDC) \
	  SYNTH_BLACKBOXES= SYNTH_KEEP_MODULES="$(PIPE_KEEP_MODULES)" SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	  SYNTH_MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x64.lef CLS_SCAN_EN_FREE=1 \
	  $(SYNTHESIZE) > $(RELEASE_DIR)/cls_pipe/synth.log 2>&1 || { tail -20 $(RELEASE_DIR)/cls_pipe/synth.log; exit 1; }
	@echo "release-netlists: synthesis of ermera_cls from $(RTL_DIR)"
	@SYNTH_TOP=ermera_cls SYNTH_OUT=$(RELEASE_DIR)/ermera_cls SYNTH_SOURCES="$(RELEASE_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_BLACKBOXES=cls_pipe SYNTH_KEEP_MODULES= SYNTH_THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_MACRO_LIBS=$(abspath views/cls_pipe/cls_pipe_1g3_slow.lib) SYNTH_MACRO_LEFS=$(abspath views/cls_pipe/cls_pipe.lef) \
	  CLS_SCAN_EN_FREE=1 CLS_GRADE=1g3 \
	  $(SYNTHESIZE) > $(RELEASE_DIR)/ermera_cls/synth.log 2>&1 || { tail -20 $(RELEASE_DIR)/ermera_cls/synth.log; exit 1; }
	@printf '%s  %s\n' $(RELEASE_PIPE_SHA256) $(RELEASE_DIR)/cls_pipe/cls_pipe.v \
	  $(RELEASE_TOP_SHA256) $(RELEASE_DIR)/ermera_cls/ermera_cls.v > $(RELEASE_DIR)/released.sha256
	@sha256sum $(RELEASE_DIR)/cls_pipe/cls_pipe.v $(RELEASE_DIR)/ermera_cls/ermera_cls.v | sed 's/^/release-netlists: /'
	@sha256sum --quiet -c $(RELEASE_DIR)/released.sha256 \
	  && echo "release-netlists: PASS, both netlists equal release 2.1's byte for byte" \
	  || { echo "release-netlists: FAIL, synthesis of $(RTL_DIR) differs from release 2.1's netlists"; exit 1; }

ci-function: release-netlists
