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
TEST_STAGES := lint constraints-check model-test decoder-test unit-test sim xcheck-top xcheck-top-selftest \
  netlist-ram-test netlist-ram-selftest netlist-unit-test netlist-unit-selftest synth resets resets-selftest \
  sync-sources sync-sources-selftest \
  crossings-selftest timing-selftest pack-check pin-plan-selftest pinout-selftest placed-paths-selftest congestion-map-selftest io-delays io-delays-selftest \
  tx-read-levels tx-read-levels-selftest flash-selftest mutation-test

test: $(TEST_STAGES)
	@echo "make test: all $(words $(TEST_STAGES)) stages finished"

test-stage-count:
	@echo $(words $(TEST_STAGES))

clean:
	rm -rf $(BUILD)/*
