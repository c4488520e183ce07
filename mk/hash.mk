# Hash bank unit build, test and timing

HASH_SOURCES := rtl/hash/hash_bank_ram.sv rtl/hash/hash_bank.sv rtl/hash/hash_banks.sv
HASH_BUILD := $(BUILD)/hash
HASH_TB_SOURCES := tb/hash/hash_banks_tb.sv
HASH_TB_MAIN := tb/hash/hash_banks_test.cpp
HASH_TB_BIN := $(HASH_BUILD)/tb/Vhash_banks_tb
HASH_TEST_ARGS ?= --seed=1
HASH_MUTANTS := no-cancel no-lookup-cancel
HASH_VERILATOR_FLAGS := --cc --exe --build -j 8 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --x-assign unique --x-initial unique -CFLAGS "-O2 -std=c++17" -O2 --top-module hash_banks_tb

.PHONY: hash-test hash-test-long hash-ooc hash-ooc-unit hash-mutant unit-test \
  $(addprefix hash-mutant-,$(HASH_MUTANTS))

unit-test: hash-test

$(HASH_TB_BIN): rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) $(HASH_TB_SOURCES) $(HASH_TB_MAIN) mk/hash.mk
	@mkdir -p $(HASH_BUILD)/tb
	verilator $(HASH_VERILATOR_FLAGS) -Mdir $(HASH_BUILD)/tb \
	  rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) $(HASH_TB_SOURCES) $(HASH_TB_MAIN) > $(HASH_BUILD)/tb/build.log
	@echo "hash-test: built $@"

hash-test: $(HASH_TB_BIN)
	$(HASH_TB_BIN) $(HASH_TEST_ARGS) +verilator+rand+reset+2

hash-test-long: $(HASH_TB_BIN)
	$(HASH_TB_BIN) --long --seed=7 +verilator+rand+reset+2

# The checker must fail on each planted sweep bug: no erase cancel at all,
# and no cancel for a lookup in the erase cycle
HASH_MUTANT_SED_no-cancel := -e 's/slot_stale\[i\] && !slot_cancel\[i\] &&/slot_stale[i] \&\&/' \
  -e 's/!slot_match\[i\] && !row_requested;/1'"'"'b1;/'
HASH_MUTANT_SED_no-lookup-cancel := -e 's/!slot_match\[i\] && !row_requested;/!slot_match[i];/'

hash-mutant: $(addprefix hash-mutant-,$(HASH_MUTANTS))

$(addprefix hash-mutant-,$(HASH_MUTANTS)): hash-mutant-%:
	@mkdir -p $(HASH_BUILD)/mutant-$*/rtl
	sed $(HASH_MUTANT_SED_$*) rtl/hash/hash_bank.sv > $(HASH_BUILD)/mutant-$*/rtl/hash_bank.sv
	@if cmp -s rtl/hash/hash_bank.sv $(HASH_BUILD)/mutant-$*/rtl/hash_bank.sv; then \
	  echo "hash-mutant: FAIL: $* planted nothing"; exit 1; fi
	verilator $(HASH_VERILATOR_FLAGS) -Wno-fatal -Mdir $(HASH_BUILD)/mutant-$*/obj \
	  rtl/pkg/lzo_pkg.sv rtl/hash/hash_bank_ram.sv $(HASH_BUILD)/mutant-$*/rtl/hash_bank.sv rtl/hash/hash_banks.sv \
	  $(HASH_TB_SOURCES) $(HASH_TB_MAIN) > $(HASH_BUILD)/mutant-$*/build.log 2>&1
	@if $(HASH_BUILD)/mutant-$*/obj/Vhash_banks_tb --seed=1 > $(HASH_BUILD)/mutant-$*/run.log 2>&1; then \
	  echo "hash-mutant: FAIL: the testbench passed with mutant $*"; exit 1; \
	else \
	  grep -E "^(FAIL|    ERROR|%Error)" $(HASH_BUILD)/mutant-$*/run.log | head -6; \
	  echo "hash-mutant: mutant $* caught"; fi

# Out-of-context timing at 100 MHz, inside the register ring and alone
hash-ooc:
	flow/ooc.sh hash_banks_timing 100 $(HASH_BUILD)/ooc rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) tb/hash/hash_banks_timing.sv

hash-ooc-unit:
	flow/ooc.sh hash_banks 100 $(HASH_BUILD)/ooc-unit rtl/pkg/lzo_pkg.sv $(HASH_SOURCES)
