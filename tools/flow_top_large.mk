# Equivalence of the placed derivative top with its RTL

# The partitions are black boxes on both sides, compared at their pins.
TOP_LARGE_EQUIVALENCE = $(realpath $(BUILD))/ermera_cls_large/equivalence

.PHONY: equivalence-ermera_cls_large
equivalence-ermera_cls_large: place-ermera_cls_large
	$(call equivalence_recipe,ermera_cls_large,$(TOP_LARGE_EQUIVALENCE),$(SYNTH_LIBRARIES),--blackbox cls_pipe_large,$(TOP_LARGE_RTL),$(TOP_LARGE_PLACED).v,,1200)

ci-top: equivalence-ermera_cls_large
