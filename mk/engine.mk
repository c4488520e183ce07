# Page engine: unit testbench and out-of-context timing

ENGINE_DIR := $(BUILD)/engine
ENGINE_SOURCES := rtl/pkg/lzo_pkg.sv rtl/engine/page_buffer_ram.sv rtl/engine/page_buffer.sv \
  rtl/engine/command_fifo.sv rtl/engine/page_engine.sv
ENGINE_TB := $(ENGINE_DIR)/obj/Vpage_engine
ENGINE_MODEL_LIB := $(BUILD)/model/libreach_lzo_model.a
ENGINE_VERILATOR_FLAGS := --cc --exe --build -j 4 -O2 --public-flat-rw -Wno-fatal -Wno-lint \
  --top-module page_engine -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model/include"

.PHONY: engine-test engine-test-long engine-ooc engine-selftest engine-lockstep

$(ENGINE_TB): $(ENGINE_SOURCES) tb/engine/engine_tb.cpp $(ENGINE_MODEL_LIB)
	@mkdir -p $(ENGINE_DIR)
	verilator $(ENGINE_VERILATOR_FLAGS) --Mdir $(ENGINE_DIR)/obj $(ENGINE_SOURCES) \
	  tb/engine/engine_tb.cpp $(abspath $(ENGINE_MODEL_LIB)) > $(ENGINE_DIR)/verilator.log 2>&1 || \
	  { tail -30 $(ENGINE_DIR)/verilator.log; exit 1; }

engine-test: $(ENGINE_TB)
	$(ENGINE_TB) --seed $(SEED)

unit-test: engine-test

engine-test-long: $(ENGINE_TB)
	$(ENGINE_TB) --seed $(SEED) --long

engine-ooc: $(ENGINE_SOURCES)
	flow/ooc.sh page_engine 100 $(ENGINE_DIR)/ooc $(ENGINE_SOURCES)

# The bench must catch an engine that never forwards from its own positions.
ENGINE_SELFTEST_DIR := $(ENGINE_DIR)/selftest
ENGINE_PLANTED_RTL := $(ENGINE_SELFTEST_DIR)/page_engine.sv

engine-selftest: $(ENGINE_SOURCES) tb/engine/engine_tb.cpp $(ENGINE_MODEL_LIB)
	@mkdir -p $(ENGINE_SELFTEST_DIR)
	sed 's/forward_match\[index\] <= flight_valid/forward_match[index] <= 1'"'"'b0 \&\& flight_valid/' \
	  rtl/engine/page_engine.sv > $(ENGINE_PLANTED_RTL)
	@if cmp -s rtl/engine/page_engine.sv $(ENGINE_PLANTED_RTL); then \
	  echo "engine-selftest: FAIL: the planted bug did not apply"; exit 1; fi
	verilator $(ENGINE_VERILATOR_FLAGS) --Mdir $(ENGINE_SELFTEST_DIR)/obj \
	  $(filter-out rtl/engine/page_engine.sv,$(ENGINE_SOURCES)) $(ENGINE_PLANTED_RTL) \
	  tb/engine/engine_tb.cpp $(abspath $(ENGINE_MODEL_LIB)) > $(ENGINE_SELFTEST_DIR)/verilator.log 2>&1 || \
	  { tail -30 $(ENGINE_SELFTEST_DIR)/verilator.log; exit 1; }
	@if $(ENGINE_SELFTEST_DIR)/obj/Vpage_engine --seed $(SEED) > $(ENGINE_SELFTEST_DIR)/run.txt 2>&1; then \
	  tail -3 $(ENGINE_SELFTEST_DIR)/run.txt; \
	  echo "engine-selftest: FAIL: the bench passed an engine without forwarding"; exit 1; \
	else grep -m 3 "FAIL" $(ENGINE_SELFTEST_DIR)/run.txt; tail -1 $(ENGINE_SELFTEST_DIR)/run.txt; \
	  echo "engine-selftest: the bench rejects an engine without forwarding"; fi

# Run the engine beside its own sources at an earlier commit
# (ENGINE_REFERENCE_COMMIT) on the bench's traffic and compare every output
# port in every cycle. The reference modules are renamed on the way in and
# bound into the engine, so the bench and its probes stay as they are.
# ENGINE_LOCKSTEP_RTL can name another engine source, such as a planted copy.
ENGINE_REFERENCE_COMMIT ?= 813bea6
ENGINE_REFERENCE ?= $(BUILD)/engine-ref/$(ENGINE_REFERENCE_COMMIT)
ENGINE_LOCKSTEP_RTL ?= rtl/engine/page_engine.sv
ENGINE_LOCKSTEP_BUILD ?= $(ENGINE_DIR)/lockstep
ENGINE_LOCKSTEP_RUNS ?= 1 2 7-long

engine-lockstep: $(ENGINE_LOCKSTEP_RTL) tb/engine/page_engine_lockstep.sv tb/engine/engine_tb.cpp $(ENGINE_MODEL_LIB)
	@mkdir -p $(ENGINE_REFERENCE) $(ENGINE_LOCKSTEP_BUILD)/reference
	@test -f $(ENGINE_REFERENCE)/page_engine.sv || for file in $(ENGINE_SOURCES); do \
	  git show $(ENGINE_REFERENCE_COMMIT):$$file > $(ENGINE_REFERENCE)/$$(basename $$file) || exit 1; done
	@test -s $(ENGINE_REFERENCE)/page_engine.sv || { echo "engine-lockstep: FAIL: no reference sources in $(ENGINE_REFERENCE)"; exit 1; }
	for file in $(notdir $(ENGINE_SOURCES)); do \
	  sed -E 's/\b(page_engine|page_buffer_ram|page_buffer|command_fifo|lzo_pkg)\b/\1_reference/g' \
	    $(ENGINE_REFERENCE)/$$file > $(ENGINE_LOCKSTEP_BUILD)/reference/$$file || exit 1; done
	@echo "engine-lockstep: $(ENGINE_LOCKSTEP_RTL) against commit $(ENGINE_REFERENCE_COMMIT)"
	verilator $(ENGINE_VERILATOR_FLAGS) -CFLAGS -DENGINE_LOCKSTEP --Mdir $(ENGINE_LOCKSTEP_BUILD)/obj \
	  $(filter-out rtl/engine/page_engine.sv,$(ENGINE_SOURCES)) $(ENGINE_LOCKSTEP_RTL) \
	  $(addprefix $(ENGINE_LOCKSTEP_BUILD)/reference/,$(notdir $(ENGINE_SOURCES))) \
	  tb/engine/page_engine_lockstep.sv tb/engine/engine_tb.cpp $(abspath $(ENGINE_MODEL_LIB)) \
	  > $(ENGINE_LOCKSTEP_BUILD)/verilator.log 2>&1 || { tail -30 $(ENGINE_LOCKSTEP_BUILD)/verilator.log; exit 1; }
	@for run in $(ENGINE_LOCKSTEP_RUNS); do \
	  seed=$${run%-long}; mode=; [ "$$run" = "$$seed" ] || mode=--long; \
	  log=$(ENGINE_LOCKSTEP_BUILD)/run-$$run.log; \
	  echo "engine-lockstep: seed $$seed $${mode:-short} run"; \
	  $(ENGINE_LOCKSTEP_BUILD)/obj/Vpage_engine --seed $$seed $$mode > $$log 2>&1; status=$$?; \
	  grep -m 3 "^    ERROR lockstep" $$log; \
	  grep -E "^(lockstep: .* requests|FAIL|PASS: lockstep)|passed, " $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS: lockstep" $$log || grep -q "^FAIL" $$log; then \
	    echo "engine-lockstep: FAIL: seed $$seed $${mode:-short} run (see $$log)"; exit 1; fi; \
	  echo "engine-lockstep: seed $$seed $${mode:-short} run matches the reference"; done

# The bench must catch an engine that starts a page while the output unit
# still holds a command of the page before, planted by leaving the command
# credits out of the page start.
ENGINE_START_DIR := $(ENGINE_DIR)/start-selftest

.PHONY: engine-start-selftest

engine-start-selftest: $(ENGINE_SOURCES) tb/engine/engine_tb.cpp $(ENGINE_MODEL_LIB)
	@mkdir -p $(ENGINE_START_DIR)
	sed 's/ && commands_home && / \&\& /' rtl/engine/page_engine.sv > $(ENGINE_START_DIR)/page_engine.sv
	@if cmp -s rtl/engine/page_engine.sv $(ENGINE_START_DIR)/page_engine.sv; then \
	  echo "engine-start-selftest: FAIL: the planted bug did not apply"; exit 1; fi
	verilator $(ENGINE_VERILATOR_FLAGS) --Mdir $(ENGINE_START_DIR)/obj \
	  $(filter-out rtl/engine/page_engine.sv,$(ENGINE_SOURCES)) $(ENGINE_START_DIR)/page_engine.sv \
	  tb/engine/engine_tb.cpp $(abspath $(ENGINE_MODEL_LIB)) > $(ENGINE_START_DIR)/verilator.log 2>&1 || \
	  { tail -30 $(ENGINE_START_DIR)/verilator.log; exit 1; }
	@$(ENGINE_START_DIR)/obj/Vpage_engine --seed $(SEED) > $(ENGINE_START_DIR)/run.txt 2>&1; \
	  grep -m 3 "FAIL" $(ENGINE_START_DIR)/run.txt; \
	  if grep -q "FAIL abort on last" $(ENGINE_START_DIR)/run.txt && \
	     grep -q "FAIL: page_start before the last page's commands were taken" $(ENGINE_START_DIR)/run.txt; \
	  then echo "engine-start-selftest: the bench rejects a page start with commands still on their way"; \
	  else echo "engine-start-selftest: FAIL: the bench passed an early page start"; exit 1; fi
