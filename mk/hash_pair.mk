# Paired lookup test of the hash unit

# HASH_PAIR_RTL names the tree whose hash unit is tested, so the bench can run
# against sources outside this checkout
HASH_PAIR_RTL ?= .
HASH_PAIR_FILES ?= rtl/pkg/lzo_pkg.sv $(HASH_SOURCES)
HASH_PAIR_RTL_SOURCES := $(addprefix $(HASH_PAIR_RTL)/,$(HASH_PAIR_FILES))
HASH_PAIR_BUILD ?= $(BUILD)/hash-pair
HASH_PAIR_TB := tb/hash/hash_pair_tb.sv tb/hash/pair_test.cpp
HASH_PAIR_ARGS ?= --seed=1
HASH_PAIR_VERILATOR_FLAGS := --cc --exe --build -j 1 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --x-assign unique --x-initial unique -CFLAGS "-O2 -std=c++17" -O2 --top-module hash_pair_tb

.PHONY: hash-pair-test hash-pair-selftest

$(HASH_PAIR_BUILD)/hand-back-%/Vhash_pair_tb: $(HASH_PAIR_RTL_SOURCES) $(HASH_PAIR_TB) mk/hash_pair.mk
	@mkdir -p $(HASH_PAIR_BUILD)/hand-back-$*
	verilator $(HASH_PAIR_VERILATOR_FLAGS) -GHAND_BACK=$* -CFLAGS -DHAND_BACK=$* -Mdir $(HASH_PAIR_BUILD)/hand-back-$* \
	  $(HASH_PAIR_RTL_SOURCES) $(HASH_PAIR_TB) > $(HASH_PAIR_BUILD)/hand-back-$*/build.log
	@echo "hash-pair-test: built $@"

hash-pair-test: $(HASH_PAIR_BUILD)/hand-back-1/Vhash_pair_tb $(HASH_PAIR_BUILD)/hand-back-0/Vhash_pair_tb
	$(HASH_PAIR_BUILD)/hand-back-1/Vhash_pair_tb $(HASH_PAIR_ARGS) +verilator+rand+reset+2
	$(HASH_PAIR_BUILD)/hand-back-0/Vhash_pair_tb $(HASH_PAIR_ARGS) +verilator+rand+reset+2

# Each run must fail: too few credits for the issue loop, insert decisions
# named for the wrong entry, and a wrong insert position
HASH_PAIR_SELFTESTS := credits-6:--test=single-even,single-odd:--credits=6 \
  swap-naming:--test=pair-keeps:--fault=swap-naming \
  wrong-position:--test=pair-keeps,traffic:--fault=wrong-position

hash-pair-selftest: $(HASH_PAIR_BUILD)/hand-back-1/Vhash_pair_tb
	@for case in $(HASH_PAIR_SELFTESTS); do \
	  name=$${case%%:*}; arguments=$$(echo $${case#*:} | tr ':' ' '); \
	  log=$(HASH_PAIR_BUILD)/selftest-$$name.log; \
	  if $(HASH_PAIR_BUILD)/hand-back-1/Vhash_pair_tb $$arguments --cycles=20000 > $$log 2>&1; then \
	    echo "hash-pair-selftest: FAIL: $$name passed (see $$log)"; exit 1; fi; \
	  if ! grep -q "^    ERROR" $$log; then \
	    echo "hash-pair-selftest: FAIL: $$name failed without a check's error (see $$log)"; exit 1; fi; \
	  grep -E "^    ERROR" $$log | head -3; \
	  echo "hash-pair-selftest: $$name caught"; done
