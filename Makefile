# reach-lzo build and test

BUILD ?= build
SEED ?= 1
SPEED ?= 8

.PHONY: all test lint model-test decoder-test sim synth pack-check model release clean

all: test

# the source lists come first, because rules take their prerequisites as read
include mk/rtl.mk
include $(filter-out mk/rtl.mk,$(sort $(wildcard mk/*.mk)))

# run what CI runs
test: lint constraints-check model-test decoder-test unit-test sim xcheck-top xcheck-top-selftest netlist-ram-test netlist-ram-selftest synth pack-check mutation-test
	@echo "make test: all stages finished"

clean:
	rm -rf $(BUILD)/*
