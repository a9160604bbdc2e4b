# Ermera-CLS build

BUILD ?= build
THREADS ?= 4

# Speed grade of the constraints that the layout is built against
export CLS_GRADE ?= 1g3

.PHONY: all ci signoff model bench clean
all: bench

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
