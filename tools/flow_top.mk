# Equivalence of the placed top with its RTL

# The partitions are black boxes on both sides, compared at their pins.
TOP_EQUIVALENCE = $(realpath $(BUILD))/ermera_cls/equivalence

.PHONY: equivalence-ermera_cls
equivalence-ermera_cls: place-ermera_cls
	$(call equivalence_recipe,ermera_cls,$(TOP_EQUIVALENCE),$(SYNTH_LIBRARIES),--blackbox cls_pipe,$(TOP_RTL),$(TOP_PLACED).v,,1200)

ci-top: equivalence-ermera_cls
