# Ermera-CLS build

BUILD ?= build
THREADS ?= 4

.PHONY: all ci signoff model bench clean
all: bench

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
