# Hash unit build, test and timing

HASH_SOURCES := rtl/hash/hash_bank_ram.sv rtl/hash/bank_arbiter.sv rtl/hash/hash_bank.sv \
  rtl/hash/hash_banks.sv rtl/hash/lookup_queue.sv rtl/hash/hash_unit.sv
HASH_BUILD := $(BUILD)/hash
HASH_TB_SOURCES := tb/hash/hash_banks_tb.sv
HASH_TB_MAIN := tb/hash/hash_banks_test.cpp
HASH_TB_BIN := $(HASH_BUILD)/tb/Vhash_banks_tb
HASH_TB_PLAIN_BIN := $(HASH_BUILD)/tb-plain/Vhash_banks_tb
HASH_TEST_SEEDS ?= 1 2
HASH_MUTANTS := no-cancel no-lookup-cancel forget-flushed-arrival skip-no-credit keep-arriving-below-skip \
  hand-back-kept arbiter-hand-back-kept zero-before-clear old-epoch-result late-credit \
  second-without-head single-order both-write unnamed-second-keep early-result late-result hold-clean-slot \
  pair-order ahead-without-arrival
HASH_VERILATOR_FLAGS := --cc --exe --build -j 1 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
  --x-assign unique --x-initial unique -CFLAGS "-O2 -std=c++17" -O2 --top-module hash_banks_tb

.PHONY: hash-test hash-test-long hash-ooc hash-mutant hash-lockstep unit-test \
  $(addprefix hash-mutant-,$(HASH_MUTANTS))

unit-test: hash-test

$(HASH_TB_BIN): rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) $(HASH_TB_SOURCES) $(HASH_TB_MAIN) mk/hash.mk
	@mkdir -p $(HASH_BUILD)/tb
	verilator $(HASH_VERILATOR_FLAGS) -Mdir $(HASH_BUILD)/tb \
	  rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) $(HASH_TB_SOURCES) $(HASH_TB_MAIN) > $(HASH_BUILD)/tb/build.log
	@echo "hash-test: built $@"

# the same bench with the booking hand-back turned off
$(HASH_TB_PLAIN_BIN): rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) $(HASH_TB_SOURCES) $(HASH_TB_MAIN) mk/hash.mk
	@mkdir -p $(HASH_BUILD)/tb-plain
	verilator $(HASH_VERILATOR_FLAGS) -GHAND_BACK=0 -CFLAGS -DHAND_BACK=0 -Mdir $(HASH_BUILD)/tb-plain \
	  rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) $(HASH_TB_SOURCES) $(HASH_TB_MAIN) > $(HASH_BUILD)/tb-plain/build.log
	@echo "hash-test: built $@"

# Seed 2 ends the reset test's first reset after one cycle with an old-epoch
# credit on its way to stream 3, which the engine must not count afterwards.
hash-test: $(HASH_TB_BIN) $(HASH_TB_PLAIN_BIN)
	@for seed in $(HASH_TEST_SEEDS); do for bench in $^; do \
	  echo "hash-test: $$bench at seed $$seed"; \
	  $$bench --seed=$$seed +verilator+rand+reset+2 || exit 1; done; done

hash-test-long: $(HASH_TB_BIN)
	$(HASH_TB_BIN) --long --seed=7 +verilator+rand+reset+2

# Each planted fault must fail the bench: sweep erase cancels, queue flush,
# skip drops and credits, hand-back, zero entries, result epoch, the credit
# loop length, discarded seconds, the per-phase order, the write of a head
# and its second on one row, the naming of insert decisions, a result
# valid one cycle early or late, a clean row holding its slot, the order
# in which a stream's head and its second took one turn together and a
# compare made a cycle ahead that misses the entry written in that cycle
HASH_MUTANT_FILE_no-cancel := rtl/hash/hash_bank.sv
HASH_MUTANT_SED_no-cancel := -e 's/slot_stale\[i\] && !slot_cancel\[i\] &&/slot_stale[i] \&\&/' \
  -e 's/!slot_match\[i\] && !row_requested;/1'"'"'b1;/'
HASH_MUTANT_FILE_no-lookup-cancel := rtl/hash/hash_bank.sv
HASH_MUTANT_SED_no-lookup-cancel := -e 's/!slot_match\[i\] && !row_requested;/!slot_match[i];/'
HASH_MUTANT_FILE_forget-flushed-arrival := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_forget-flushed-arrival := -e 's/arrival_store   = arrival_valid && !arrival_dropped;/arrival_store = arrival_valid \&\& !arrival_dropped \&\& !flush;/'
HASH_MUTANT_FILE_skip-no-credit := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_skip-no-credit := -e 's/ : taken) + dropped_count +$$/ : taken) +/'
HASH_MUTANT_FILE_keep-arriving-below-skip := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_keep-arriving-below-skip := -e 's/arrival_dropped *= arrival_valid && /arrival_dropped = 1'"'"'b0 \&\& /'
HASH_MUTANT_FILE_hand-back-kept := rtl/hash/hash_bank.sv
HASH_MUTANT_SED_hand-back-kept := -e 's/!booked_sweep\[lzo_pkg::INSERT_DELAY\]\[p\] && !booked_keep\[p\];/!booked_sweep[lzo_pkg::INSERT_DELAY][p];/'
HASH_MUTANT_FILE_arbiter-hand-back-kept := rtl/hash/bank_arbiter.sv
HASH_MUTANT_SED_arbiter-hand-back-kept := -e 's/!booked_sweep\[p\] &&$$/!booked_sweep[p];/' -e 's/^ *!booked_keep\[p\];$$//'
HASH_MUTANT_FILE_zero-before-clear := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_zero-before-clear := -e 's/head_valid && head_zero && clear_done;/head_valid \&\& head_zero;/'
HASH_MUTANT_FILE_old-epoch-result := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_old-epoch-result := -e 's/presented_epoch           <= arrival_epoch;/presented_epoch <= queue_epoch;/'
HASH_MUTANT_FILE_late-credit := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_late-credit := -e "s/CREDIT_BITS'(flush ? 2'd0 : taken)/CREDIT_BITS'(line_valid)/"

HASH_MUTANT_FILE_second-without-head := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_second-without-head := -e 's/take_second = take_head && grant_second_q;/take_second = outcome \&\& grant_second_q;/'
HASH_MUTANT_FILE_single-order := rtl/hash/bank_arbiter.sv
HASH_MUTANT_SED_single-order := -e 's/^      order <= order_other;$$//' -e 's/order_other\[j\]\[i\] <= granted_any/order[j][i] <= granted_any/'
HASH_MUTANT_FILE_both-write := rtl/hash/hash_bank.sv
HASH_MUTANT_SED_both-write := -e 's/!(same_row && !booked_second\[lzo_pkg::INSERT_DELAY\]\[p\] && booked_keep\[1-p\]);/1'"'"'b1;/'
HASH_MUTANT_FILE_hold-clean-slot := rtl/hash/hash_bank.sv
HASH_MUTANT_SED_hold-clean-slot := -e "s/if (slot_timer\[i\] == 4'd5 && !stale_found) begin/if (1'b0) begin/"
HASH_MUTANT_FILE_unnamed-second-keep := rtl/hash/hash_bank.sv
HASH_MUTANT_SED_unnamed-second-keep := -e 's/|(second_booked\[p\] & keep_arrived & second_arrived);/|(second_booked[p] \& keep_arrived);/'
HASH_MUTANT_FILE_pair-order := rtl/hash/bank_arbiter.sv
HASH_MUTANT_SED_pair-order := -e 's|ahead\[r\]\[q\] = q % 2 == r % 2 && pair_ahead\[r/2\]\[q/2\];|ahead[r][q] = q / 2 == r / 2 ? q < r : pair_ahead[r/2][q/2];|' \
  -e 's/if (r % 2 == 0) begin/if (1'"'"'b1) begin/'
HASH_MUTANT_FILE_ahead-without-arrival := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_ahead-without-arrival := -e 's/if (arrival_store && write_index == front_index\[k\])/if (1'"'"'b0)/'
HASH_MUTANT_FILE_early-result := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_early-result := -e 's/result_valid         <= late_valid;/result_valid <= line_valid;/'
HASH_MUTANT_FILE_late-result := rtl/hash/lookup_queue.sv
HASH_MUTANT_SED_late-result := -e 's/^  logic                               late_valid;$$/  logic late_valid;\n  logic later_valid;/' \
  -e 's/result_valid         <= late_valid;/later_valid <= late_valid; result_valid <= later_valid;/'

hash-mutant: $(addprefix hash-mutant-,$(HASH_MUTANTS))

$(addprefix hash-mutant-,$(HASH_MUTANTS)): hash-mutant-%:
	@mkdir -p $(HASH_BUILD)/mutant-$*/rtl
	cp $(HASH_SOURCES) $(HASH_BUILD)/mutant-$*/rtl/
	sed $(HASH_MUTANT_SED_$*) $(HASH_MUTANT_FILE_$*) > $(HASH_BUILD)/mutant-$*/rtl/$(notdir $(HASH_MUTANT_FILE_$*))
	@if cmp -s $(HASH_MUTANT_FILE_$*) $(HASH_BUILD)/mutant-$*/rtl/$(notdir $(HASH_MUTANT_FILE_$*)); then \
	  echo "hash-mutant: FAIL: $* planted nothing"; exit 1; fi
	verilator $(HASH_VERILATOR_FLAGS) -Wno-fatal -Mdir $(HASH_BUILD)/mutant-$*/obj \
	  rtl/pkg/lzo_pkg.sv $(addprefix $(HASH_BUILD)/mutant-$*/rtl/,$(notdir $(HASH_SOURCES))) \
	  $(HASH_TB_SOURCES) $(HASH_TB_MAIN) > $(HASH_BUILD)/mutant-$*/build.log 2>&1
	@if $(HASH_BUILD)/mutant-$*/obj/Vhash_banks_tb --seed=1 > $(HASH_BUILD)/mutant-$*/run.log 2>&1; then \
	  echo "hash-mutant: FAIL: the testbench passed with mutant $*"; exit 1; \
	else \
	  grep -E "^(FAIL|    ERROR|%Error)" $(HASH_BUILD)/mutant-$*/run.log | head -6; \
	  echo "hash-mutant: mutant $* caught"; fi

# Compare the unit port for port with its own sources at an earlier commit
# (HASH_REFERENCE_COMMIT) on the bench's random traffic, with and without
# hand-back. The reference modules are renamed on the way in, so both versions
# build into one model. HASH_LOCKSTEP_RTL can name other unit sources, such as
# a planted copy.
HASH_REFERENCE_COMMIT ?= dfcd3fd
HASH_REFERENCE ?= $(BUILD)/hash-ref/$(HASH_REFERENCE_COMMIT)
HASH_LOCKSTEP_RTL ?= $(HASH_SOURCES)
HASH_LOCKSTEP_BUILD ?= $(HASH_BUILD)/lockstep
HASH_LOCKSTEP_SEEDS ?= 1 2
HASH_LOCKSTEP_HAND_BACK ?= 1 0

hash-lockstep:
	@mkdir -p $(HASH_REFERENCE)
	@test -f $(HASH_REFERENCE)/hash_unit.sv || for file in $$(git ls-tree --name-only $(HASH_REFERENCE_COMMIT) rtl/hash/); do \
	  git show $(HASH_REFERENCE_COMMIT):$$file > $(HASH_REFERENCE)/$$(basename $$file) || exit 1; done
	@test -f $(HASH_REFERENCE)/hash_unit.sv || { echo "hash-lockstep: FAIL: no reference sources in $(HASH_REFERENCE)"; exit 1; }
	@rm -rf $(HASH_LOCKSTEP_BUILD)/reference
	@mkdir -p $(HASH_LOCKSTEP_BUILD)/reference
	for file in $(HASH_REFERENCE)/*.sv; do \
	  sed -E 's/\b(hash_unit|lookup_queue|hash_banks|hash_bank_ram|hash_bank|bank_arbiter)\b/\1_reference/g' \
	    $$file > $(HASH_LOCKSTEP_BUILD)/reference/$$(basename $$file) || exit 1; done
	for back in $(HASH_LOCKSTEP_HAND_BACK); do \
	  verilator $(HASH_VERILATOR_FLAGS) -Wno-SYNCASYNCNET -GHAND_BACK=$$back -CFLAGS -DHAND_BACK=$$back +define+HASH_LOCKSTEP \
	    -Mdir $(HASH_LOCKSTEP_BUILD)/hand-back-$$back rtl/pkg/lzo_pkg.sv $(HASH_LOCKSTEP_RTL) \
	    $(HASH_LOCKSTEP_BUILD)/reference/*.sv \
	    tb/hash/hash_unit_lockstep.sv $(HASH_TB_SOURCES) $(HASH_TB_MAIN) \
	    > $(HASH_LOCKSTEP_BUILD)/hand-back-$$back.build.log || exit 1; done
	@echo "hash-lockstep: $(HASH_LOCKSTEP_RTL) against commit $(HASH_REFERENCE_COMMIT)"
	@for back in $(HASH_LOCKSTEP_HAND_BACK); do for seed in $(HASH_LOCKSTEP_SEEDS); do \
	  log=$(HASH_LOCKSTEP_BUILD)/hand-back-$$back-seed-$$seed.log; \
	  $(HASH_LOCKSTEP_BUILD)/hand-back-$$back/Vhash_banks_tb --seed=$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  grep -E "^(lockstep|FAIL|PASS: lockstep|    ERROR)" $$log | head -8; \
	  if ! grep -q "^PASS: lockstep" $$log || grep -q "^FAIL" $$log; then \
	    echo "hash-lockstep: FAIL: hand-back $$back, seed $$seed (see $$log)"; exit 1; fi; \
	  echo "hash-lockstep: hand-back $$back, seed $$seed matches the reference"; done; done

# Out-of-context timing at 100 MHz in the unit's own lookup region. The unit
# registers every port, so it is timed alone.
hash-ooc:
	FLOORPLAN=flow/floorplan.py FLOORPLAN_UNIT=hash_unit flow/ooc.sh hash_unit 100 $(HASH_BUILD)/ooc-grade$(SPEED)-seed$(SEED) \
	  rtl/pkg/lzo_pkg.sv $(HASH_SOURCES)
