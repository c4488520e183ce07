# Lock-step check of the output path units against their own netlists

UNIT_NETLIST_BUILD := $(BUILD)/netlist-units
UNIT_NETLIST_NAMES := output_unit link_tx completion_queue snapshot_slice resync_snapshot
UNIT_NETLIST_COMMON := rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv
UNIT_NETLIST_SOURCES_output_unit := rtl/engine/output_buffer.sv rtl/engine/output_packer.sv rtl/engine/output_unit.sv
UNIT_NETLIST_SOURCES_link_tx := rtl/link/tx_gearbox.sv rtl/link/link_tx.sv
UNIT_NETLIST_SOURCES_completion_queue := rtl/link/completion_queue.sv
UNIT_NETLIST_SOURCES_snapshot_slice := rtl/link/snapshot_slice.sv
UNIT_NETLIST_SOURCES_resync_snapshot := rtl/link/resync_snapshot.sv
UNIT_NETLIST_SEED ?= $(SEED)

# The completion queue's bench checks its own stimulus against the port rules
# of the output units and of the transmitter.
UNIT_NETLIST_CHECKS_completion_queue := tb/netlist/completion_port_check.sv tb/netlist/entry_done_check.sv

# Each netlist is made by the flow's synthesis steps, with the hierarchy kept
# and flattened afterwards, and simulated on the same cell models as the
# netlist smoke test. The RTL starts from zeros, as the netlist's block RAMs do.
UNIT_NETLIST_CELLS = $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh tb/netlist/DP16KD.v
UNIT_NETLIST_VERILATOR := verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --x-assign 0 --x-initial 0 -CFLAGS -O1

.PHONY: netlist-unit-test netlist-unit-selftest netlist-unit-rule-selftest

# synthesize, write the bench and build it for one unit
define unit_netlist_rules
$(UNIT_NETLIST_BUILD)/$(1)/netlist.v: $(UNIT_NETLIST_COMMON) $(UNIT_NETLIST_SOURCES_$(1))
	@mkdir -p $$(@D)
	@echo "netlist-unit-test: synthesizing $(1)"
	yosys -q -l $$(@D)/synth.log -p "read_verilog -sv $$^; synth_ecp5 -top $(1) -noflatten -nowidelut; \
	  flatten; opt_clean; rename $(1) $(1)_netlist; write_json $$(@D)/netlist.json; write_verilog -noattr $$@"

$(UNIT_NETLIST_BUILD)/$(1)/lockstep: $(UNIT_NETLIST_BUILD)/$(1)/netlist.v tb/netlist/lockstep.py tb/netlist/DP16KD.v \
  $(UNIT_NETLIST_CHECKS_$(1))
	python3 tb/netlist/lockstep.py $(1) $(UNIT_NETLIST_BUILD)/$(1)/netlist.json $(UNIT_NETLIST_BUILD)/$(1)/lockstep.sv
	$(UNIT_NETLIST_VERILATOR) --top-module lockstep_$(1) --Mdir $(UNIT_NETLIST_BUILD)/$(1)/obj -o ../lockstep \
	  -I$$(YOSYS_ECP5) $(UNIT_NETLIST_BUILD)/$(1)/lockstep.sv $(UNIT_NETLIST_CHECKS_$(1)) $(UNIT_NETLIST_COMMON) \
	  $(UNIT_NETLIST_SOURCES_$(1)) $$< $$(UNIT_NETLIST_CELLS) > $(UNIT_NETLIST_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_NETLIST_BUILD)/$(1)/build.log; exit 1; }

# A run counts only with its closing line, so a crash or a time-out fails too.
$(UNIT_NETLIST_BUILD)/$(1)/run.log: $(UNIT_NETLIST_BUILD)/$(1)/lockstep
	@( timeout 600 $$< +seed=$(UNIT_NETLIST_SEED); echo $$$$? > $(UNIT_NETLIST_BUILD)/$(1)/run.rc ) > $$@.new 2>&1; \
	  grep -v "^- " $$@.new; \
	  if test "$$$$(cat $(UNIT_NETLIST_BUILD)/$(1)/run.rc)" = 0 && grep -q "^1 passed, 0 failed$$$$" $$@.new; \
	  then mv $$@.new $$@; else echo "netlist-unit-test: $(1) FAILED (log $$@.new)"; exit 1; fi
endef

$(foreach unit,$(UNIT_NETLIST_NAMES),$(eval $(call unit_netlist_rules,$(unit))))

netlist-unit-test: $(foreach unit,$(UNIT_NETLIST_NAMES),$(UNIT_NETLIST_BUILD)/$(unit)/run.log)
	@echo "netlist-unit-test: $(words $^) units match their netlists"
	@echo "$(words $^) passed, 0 failed"

# The completion queue's bench must catch its own stimulus when it breaks a
# port rule on purpose: a post into a slot not yet freed, a post before the
# last one's taken pulse, a completion word changed between posts, a done
# pulse while tx_entry_valid is low, a done pulse held for two cycles, a
# frame ended too soon, or a done pulse during a transmit reset. The queue's
# own checks can stop a held post before the bench's closing line.
UNIT_NETLIST_BROKEN_RULES := held early words empty doubled soon reset

netlist-unit-rule-selftest: $(UNIT_NETLIST_BUILD)/completion_queue/lockstep
	@for rule in $(UNIT_NETLIST_BROKEN_RULES); do \
	  log=$(UNIT_NETLIST_BUILD)/completion_queue/break-$$rule.log; \
	  timeout 600 $< +seed=$(UNIT_NETLIST_SEED) +break=$$rule > $$log 2>&1; status=$$?; \
	  grep -m 1 "FAIL: completion port rule" $$log; grep "port rule violations\|rtl: completion_queue:" $$log; \
	  if grep -q "FAIL: completion port rule" $$log && { grep -q "^0 passed, 1 failed$$" $$log || \
	    { test $$status != 0 && grep -q "Assertion failed in lockstep_completion_queue.rtl: completion_queue:" $$log; }; }; \
	  then echo "netlist-unit-rule-selftest: the broken $$rule rule was caught"; \
	  else echo "netlist-unit-rule-selftest: FAIL: the broken $$rule rule passed"; exit 1; fi; done

# The check must catch the completion queue's engine number lost in synthesis,
# planted by writing the grant as a sized constant shifted by the loop index.
UNIT_NETLIST_PLANTED := $(UNIT_NETLIST_BUILD)/planted

netlist-unit-selftest: rtl/link/completion_queue.sv $(UNIT_NETLIST_COMMON) tb/netlist/lockstep.py \
  $(UNIT_NETLIST_CHECKS_completion_queue) | netlist-unit-rule-selftest
	@mkdir -p $(UNIT_NETLIST_PLANTED)
	sed "s/pick          = {3'(index), single};/pick = {3'(index), lzo_pkg::STREAMS'(1) << index};/" \
	  rtl/link/completion_queue.sv > $(UNIT_NETLIST_PLANTED)/completion_queue.sv
	@if cmp -s rtl/link/completion_queue.sv $(UNIT_NETLIST_PLANTED)/completion_queue.sv; then \
	  echo "netlist-unit-selftest: FAIL: the fault was not planted"; exit 1; fi
	yosys -q -l $(UNIT_NETLIST_PLANTED)/synth.log -p "read_verilog -sv $(UNIT_NETLIST_COMMON) \
	  $(UNIT_NETLIST_PLANTED)/completion_queue.sv; synth_ecp5 -top completion_queue -noflatten -nowidelut; \
	  flatten; opt_clean; rename completion_queue completion_queue_netlist; \
	  write_json $(UNIT_NETLIST_PLANTED)/netlist.json; write_verilog -noattr $(UNIT_NETLIST_PLANTED)/netlist.v"
	python3 tb/netlist/lockstep.py completion_queue $(UNIT_NETLIST_PLANTED)/netlist.json $(UNIT_NETLIST_PLANTED)/lockstep.sv
	$(UNIT_NETLIST_VERILATOR) --top-module lockstep_completion_queue --Mdir $(UNIT_NETLIST_PLANTED)/obj -o ../lockstep \
	  -I$(YOSYS_ECP5) $(UNIT_NETLIST_PLANTED)/lockstep.sv $(UNIT_NETLIST_CHECKS_completion_queue) $(UNIT_NETLIST_COMMON) \
	  $(UNIT_NETLIST_PLANTED)/completion_queue.sv \
	  $(UNIT_NETLIST_PLANTED)/netlist.v $(UNIT_NETLIST_CELLS) > $(UNIT_NETLIST_PLANTED)/build.log 2>&1 \
	  || { tail -n 30 $(UNIT_NETLIST_PLANTED)/build.log; exit 1; }
	@( timeout 600 $(UNIT_NETLIST_PLANTED)/lockstep +seed=$(UNIT_NETLIST_SEED); echo $$? > $(UNIT_NETLIST_PLANTED)/run.rc ) \
	  > $(UNIT_NETLIST_PLANTED)/run.log 2>&1
	@grep -m 2 "FAIL" $(UNIT_NETLIST_PLANTED)/run.log; grep "tx_entry_engine differs\|passed" $(UNIT_NETLIST_PLANTED)/run.log
	@if test "$$(cat $(UNIT_NETLIST_PLANTED)/run.rc)" = 0 && grep -q "^0 passed, 1 failed$$" $(UNIT_NETLIST_PLANTED)/run.log \
	  && grep -q "FAIL: tx_entry_engine differs" $(UNIT_NETLIST_PLANTED)/run.log; \
	then echo "netlist-unit-selftest: the lost engine number was caught"; \
	else echo "netlist-unit-selftest: FAIL: the lost engine number passed"; exit 1; fi

# Compare the transmitter with its own sources at an earlier commit, taken
# through the same netlist flow, so that a restructured RTL is shown to keep
# every output in every cycle of the bench's traffic. LINK_TX_LOCKSTEP_RTL can
# name other transmitter sources, such as a planted copy.
LINK_TX_REFERENCE_COMMIT ?= 96fda14
LINK_TX_LOCKSTEP_RTL ?= $(UNIT_NETLIST_SOURCES_link_tx)
LINK_TX_LOCKSTEP_BUILD ?= $(BUILD)/link-tx-lockstep/$(LINK_TX_REFERENCE_COMMIT)
LINK_TX_LOCKSTEP_SEEDS ?= 1 2

.PHONY: link-tx-lockstep

link-tx-lockstep: $(UNIT_NETLIST_COMMON) $(LINK_TX_LOCKSTEP_RTL) tb/netlist/lockstep.py
	@mkdir -p $(LINK_TX_LOCKSTEP_BUILD)
	git show $(LINK_TX_REFERENCE_COMMIT):rtl/link/link_tx.sv > $(LINK_TX_LOCKSTEP_BUILD)/link_tx.sv
	git show $(LINK_TX_REFERENCE_COMMIT):rtl/link/tx_gearbox.sv > $(LINK_TX_LOCKSTEP_BUILD)/tx_gearbox.sv
	yosys -q -l $(LINK_TX_LOCKSTEP_BUILD)/synth.log -p "read_verilog -sv $(UNIT_NETLIST_COMMON) \
	  $(LINK_TX_LOCKSTEP_BUILD)/tx_gearbox.sv $(LINK_TX_LOCKSTEP_BUILD)/link_tx.sv; \
	  synth_ecp5 -top link_tx -noflatten -nowidelut; flatten; opt_clean; rename link_tx link_tx_netlist; \
	  write_json $(LINK_TX_LOCKSTEP_BUILD)/netlist.json; write_verilog -noattr $(LINK_TX_LOCKSTEP_BUILD)/netlist.v"
	python3 tb/netlist/lockstep.py link_tx $(LINK_TX_LOCKSTEP_BUILD)/netlist.json $(LINK_TX_LOCKSTEP_BUILD)/lockstep.sv
	@echo "link-tx-lockstep: $(LINK_TX_LOCKSTEP_RTL) against commit $(LINK_TX_REFERENCE_COMMIT)"
	$(UNIT_NETLIST_VERILATOR) --top-module lockstep_link_tx --Mdir $(LINK_TX_LOCKSTEP_BUILD)/obj -o ../lockstep \
	  -I$(YOSYS_ECP5) $(LINK_TX_LOCKSTEP_BUILD)/lockstep.sv $(UNIT_NETLIST_COMMON) $(LINK_TX_LOCKSTEP_RTL) \
	  $(LINK_TX_LOCKSTEP_BUILD)/netlist.v $(UNIT_NETLIST_CELLS) > $(LINK_TX_LOCKSTEP_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(LINK_TX_LOCKSTEP_BUILD)/build.log; exit 1; }
	@for seed in $(LINK_TX_LOCKSTEP_SEEDS); do \
	  timeout 600 $(LINK_TX_LOCKSTEP_BUILD)/lockstep +seed=$$seed > $(LINK_TX_LOCKSTEP_BUILD)/seed-$$seed.log 2>&1; \
	  grep -E "output samples|FAIL" $(LINK_TX_LOCKSTEP_BUILD)/seed-$$seed.log | head -6; \
	  if ! grep -q "^1 passed, 0 failed$$" $(LINK_TX_LOCKSTEP_BUILD)/seed-$$seed.log; then \
	    echo "link-tx-lockstep: FAIL: seed $$seed against $(LINK_TX_REFERENCE_COMMIT)"; exit 1; fi; \
	  echo "link-tx-lockstep: seed $$seed matches commit $(LINK_TX_REFERENCE_COMMIT)"; done

# Compare the completion queue with its own source at an earlier commit in the
# same way, on the bench's stimulus that keeps the output units' port rules.
# The entry fields are compared only while tx_entry_valid is high, because
# the transmitter reads them only then. QUEUE_LOCKSTEP_RTL can name another
# queue source, such as a planted copy.
QUEUE_REFERENCE_COMMIT ?= 813bea6
QUEUE_LOCKSTEP_RTL ?= $(UNIT_NETLIST_SOURCES_completion_queue)
QUEUE_LOCKSTEP_BUILD ?= $(BUILD)/queue-lockstep/$(QUEUE_REFERENCE_COMMIT)
QUEUE_LOCKSTEP_SEEDS ?= 1 2 3

.PHONY: completion-queue-lockstep

completion-queue-lockstep: $(UNIT_NETLIST_COMMON) $(QUEUE_LOCKSTEP_RTL) tb/netlist/lockstep.py \
  $(UNIT_NETLIST_CHECKS_completion_queue)
	@mkdir -p $(QUEUE_LOCKSTEP_BUILD)
	git show $(QUEUE_REFERENCE_COMMIT):rtl/link/completion_queue.sv > $(QUEUE_LOCKSTEP_BUILD)/completion_queue.sv
	yosys -q -l $(QUEUE_LOCKSTEP_BUILD)/synth.log -p "read_verilog -sv $(UNIT_NETLIST_COMMON) \
	  $(QUEUE_LOCKSTEP_BUILD)/completion_queue.sv; synth_ecp5 -top completion_queue -noflatten -nowidelut; \
	  flatten; opt_clean; rename completion_queue completion_queue_netlist; \
	  write_json $(QUEUE_LOCKSTEP_BUILD)/netlist.json; write_verilog -noattr $(QUEUE_LOCKSTEP_BUILD)/netlist.v"
	python3 tb/netlist/lockstep.py completion_queue $(QUEUE_LOCKSTEP_BUILD)/netlist.json $(QUEUE_LOCKSTEP_BUILD)/lockstep.sv
	@echo "completion-queue-lockstep: $(QUEUE_LOCKSTEP_RTL) against commit $(QUEUE_REFERENCE_COMMIT)"
	$(UNIT_NETLIST_VERILATOR) --top-module lockstep_completion_queue --Mdir $(QUEUE_LOCKSTEP_BUILD)/obj -o ../lockstep \
	  -I$(YOSYS_ECP5) $(QUEUE_LOCKSTEP_BUILD)/lockstep.sv $(UNIT_NETLIST_CHECKS_completion_queue) \
	  $(UNIT_NETLIST_COMMON) $(QUEUE_LOCKSTEP_RTL) \
	  $(QUEUE_LOCKSTEP_BUILD)/netlist.v $(UNIT_NETLIST_CELLS) > $(QUEUE_LOCKSTEP_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(QUEUE_LOCKSTEP_BUILD)/build.log; exit 1; }
	@for seed in $(QUEUE_LOCKSTEP_SEEDS); do \
	  timeout 600 $(QUEUE_LOCKSTEP_BUILD)/lockstep +seed=$$seed > $(QUEUE_LOCKSTEP_BUILD)/seed-$$seed.log 2>&1; \
	  grep -E "output samples|FAIL" $(QUEUE_LOCKSTEP_BUILD)/seed-$$seed.log | head -6; \
	  if ! grep -q "^1 passed, 0 failed$$" $(QUEUE_LOCKSTEP_BUILD)/seed-$$seed.log; then \
	    echo "completion-queue-lockstep: FAIL: seed $$seed against $(QUEUE_REFERENCE_COMMIT)"; exit 1; fi; \
	  echo "completion-queue-lockstep: seed $$seed matches commit $(QUEUE_REFERENCE_COMMIT)"; done
