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

unit-test: hash-pair-test

# Each run must fail: too few credits for the issue loop, neighbouring
# positions on one bank in the never-refused test, a second stream of the
# phase beside the lone one, inserts taken as seen by a read in the write's
# own cycle or only one grant of the stream later than they are, insert
# decisions named for the wrong entry, and a wrong insert position
HASH_PAIR_SELFTESTS := credits-6:--test=single-even,single-odd:--credits=6 \
  neighbour-banks:--test=single-even,single-odd:--fault=neighbour-banks \
  companion:--test=lone-even:--fault=companion \
  seen-early:--test=visibility,traffic:--write-delay=12 \
  seen-late:--test=visibility,traffic:--write-delay=17 \
  swap-naming:--test=pair-keeps:--fault=swap-naming \
  wrong-position:--test=pair-keeps,traffic:--fault=wrong-position

# the unit without hand-back, checked as if it had it
$(HASH_PAIR_BUILD)/hand-back-mismatch/Vhash_pair_tb: $(HASH_PAIR_RTL_SOURCES) $(HASH_PAIR_TB) mk/hash_pair.mk
	@mkdir -p $(HASH_PAIR_BUILD)/hand-back-mismatch
	verilator $(HASH_PAIR_VERILATOR_FLAGS) -GHAND_BACK=0 -CFLAGS -DHAND_BACK=1 -Mdir $(HASH_PAIR_BUILD)/hand-back-mismatch \
	  $(HASH_PAIR_RTL_SOURCES) $(HASH_PAIR_TB) > $(HASH_PAIR_BUILD)/hand-back-mismatch/build.log

hash-pair-selftest: $(HASH_PAIR_BUILD)/hand-back-1/Vhash_pair_tb $(HASH_PAIR_BUILD)/hand-back-mismatch/Vhash_pair_tb
	@log=$(HASH_PAIR_BUILD)/selftest-hand-back.log; \
	if $(HASH_PAIR_BUILD)/hand-back-mismatch/Vhash_pair_tb --test=discard-even,discard-odd > $$log 2>&1; then \
	  echo "hash-pair-selftest: FAIL: hand-back passed without hand-back (see $$log)"; exit 1; fi; \
	grep -E "^    ERROR" $$log | head -2; echo "hash-pair-selftest: hand-back caught"
	@for case in $(HASH_PAIR_SELFTESTS); do \
	  name=$${case%%:*}; arguments=$$(echo $${case#*:} | tr ':' ' '); \
	  log=$(HASH_PAIR_BUILD)/selftest-$$name.log; \
	  if $(HASH_PAIR_BUILD)/hand-back-1/Vhash_pair_tb $$arguments --cycles=20000 > $$log 2>&1; then \
	    echo "hash-pair-selftest: FAIL: $$name passed (see $$log)"; exit 1; fi; \
	  if ! grep -q "^    ERROR" $$log; then \
	    echo "hash-pair-selftest: FAIL: $$name failed without a check's error (see $$log)"; exit 1; fi; \
	  grep -E "^    ERROR" $$log | head -3; \
	  echo "hash-pair-selftest: $$name caught"; done

# Run the bench against the planted faults of the hash unit's own list,
# read from mk/hash.mk of the tree under test so that the faults match its
# RTL. Each must be caught by a check of the bench rather than an assertion
# inside the unit. Five faults of that list are left out. Both ports
# writing one row is stopped by the block RAM model's own assertion, and with
# that assertion let through the second's insert still wins in simulation. A
# second's keep taken without its name cannot be told apart by an engine on
# the stated timing, because the only decision of the stream that can arrive
# in a second's booking cycle is that second's. A zero-run head granted
# before clear_done is out of reach too, since the bench issues nothing
# before it. A clean sweep row that holds its slot to the erase cycle only
# lengthens the passes, which the bench does not time. The order in which a
# stream's head and its second took one turn together is the banks' earlier
# order and legal, and the bench checks no grant order.
HASH_PAIR_FAULT_LIST := $(HASH_PAIR_BUILD)/faults.mk
HASH_PAIR_MUTANTS_LEFT_OUT := both-write unnamed-second-keep zero-before-clear hold-clean-slot pair-order
HASH_PAIR_MUTANT_ARGS ?= --seed=1

# Two faults trip the unit's own checks before their effect reaches a port.
# A kept insert's port given to a lookup is a port read and written in one
# cycle, and a cycle-ahead compare that misses the arriving entry leaves a
# queue flag that differs from its compare. These runs let up to 100 of the
# unit's assertions through, so that a check of the bench still has to fail.
HASH_PAIR_ASSERTIONS_THROUGH := arbiter-hand-back-kept ahead-without-arrival

$(HASH_PAIR_FAULT_LIST): $(HASH_PAIR_RTL)/mk/hash.mk mk/hash_pair.mk
	@mkdir -p $(@D)
	awk '/^HASH_MUTANT(S|_FILE_|_SED_)/ { copy = 1 } copy { print } !/\\$$/ { copy = 0 }' $< | \
	  sed -e 's/^HASH_MUTANTS/HASH_PAIR_PLANTED/' -e 's/^HASH_MUTANT_/HASH_PAIR_PLANTED_/' > $@

ifneq ($(filter hash-pair-mutant%,$(MAKECMDGOALS)),)
include $(HASH_PAIR_FAULT_LIST)
endif

HASH_PAIR_MUTANTS = $(filter-out $(HASH_PAIR_MUTANTS_LEFT_OUT),$(HASH_PAIR_PLANTED))

.PHONY: hash-pair-mutant

hash-pair-mutant: $(HASH_PAIR_FAULT_LIST)
	@test -n "$(HASH_PAIR_MUTANTS)" || { echo "hash-pair-mutant: FAIL: no planted faults in $(HASH_PAIR_RTL)/mk/hash.mk"; exit 1; }
	@echo "hash-pair-mutant: $(words $(HASH_PAIR_MUTANTS)) faults of $(HASH_PAIR_RTL)/mk/hash.mk, left out: $(HASH_PAIR_MUTANTS_LEFT_OUT)"
	@$(MAKE) --no-print-directory $(addprefix hash-pair-mutant-,$(HASH_PAIR_MUTANTS))

hash-pair-mutant-%: $(HASH_PAIR_FAULT_LIST)
	@test -n "$(HASH_PAIR_PLANTED_FILE_$*)" || { echo "hash-pair-mutant: FAIL: no planted fault named $*"; exit 1; }
	@mkdir -p $(HASH_PAIR_BUILD)/mutant-$*/rtl
	cp $(HASH_PAIR_RTL_SOURCES) $(HASH_PAIR_BUILD)/mutant-$*/rtl/
	sed $(HASH_PAIR_PLANTED_SED_$*) $(HASH_PAIR_RTL)/$(HASH_PAIR_PLANTED_FILE_$*) > $(HASH_PAIR_BUILD)/mutant-$*/rtl/$(notdir $(HASH_PAIR_PLANTED_FILE_$*))
	@if cmp -s $(HASH_PAIR_RTL)/$(HASH_PAIR_PLANTED_FILE_$*) $(HASH_PAIR_BUILD)/mutant-$*/rtl/$(notdir $(HASH_PAIR_PLANTED_FILE_$*)); then \
	  echo "hash-pair-mutant: FAIL: $* planted nothing"; exit 1; fi
	verilator $(HASH_PAIR_VERILATOR_FLAGS) -Wno-fatal -Mdir $(HASH_PAIR_BUILD)/mutant-$*/obj \
	  $(addprefix $(HASH_PAIR_BUILD)/mutant-$*/rtl/,$(notdir $(HASH_PAIR_RTL_SOURCES))) $(HASH_PAIR_TB) \
	  > $(HASH_PAIR_BUILD)/mutant-$*/build.log 2>&1
	@if $(HASH_PAIR_BUILD)/mutant-$*/obj/Vhash_pair_tb $(HASH_PAIR_MUTANT_ARGS) \
	  $(if $(filter $*,$(HASH_PAIR_ASSERTIONS_THROUGH)),+verilator+error+limit+100) \
	  > $(HASH_PAIR_BUILD)/mutant-$*/run.log 2>&1; then \
	  echo "hash-pair-mutant: FAIL: the bench passed with $*"; exit 1; fi
	@if ! grep -q "^    ERROR" $(HASH_PAIR_BUILD)/mutant-$*/run.log; then \
	  echo "hash-pair-mutant: FAIL: $* stopped the run before a check of the bench failed"; \
	  tail -3 $(HASH_PAIR_BUILD)/mutant-$*/run.log; exit 1; fi
	@grep -E "^(test |FAIL|    ERROR)" $(HASH_PAIR_BUILD)/mutant-$*/run.log | head -8
	@echo "hash-pair-mutant: $* caught"
