# Equivalence of the placed cls_pipe_large with its RTL

# Both SRAMs are compared at their pins.
LARGE_EQUIVALENCE = $(realpath $(BUILD))/cls_pipe_large/equivalence
LARGE_EQUIVALENCE_LIBRARIES = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)) \
  $(LARGE_MACRO_LIBS)
LARGE_EQUIVALENCE_OPTIONS = $(addprefix -D ,$(LARGE_DEFINES))

.PHONY: equivalence-cls_pipe_large
equivalence-cls_pipe_large: place-cls_pipe_large
	$(call equivalence_recipe,cls_pipe_large,$(LARGE_EQUIVALENCE),$(LARGE_EQUIVALENCE_LIBRARIES),$(LARGE_EQUIVALENCE_OPTIONS),$(LARGE_RTL),$(LARGE_PLACED).v,$(LARGE_SYNTH)/stages,1800)

ci-flow: equivalence-cls_pipe_large
