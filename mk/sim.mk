# Top-level Verilator testbench

SIM_DIR := $(BUILD)/sim
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
SIM_DUT ?= $(RTL_SOURCES)
SIM_EXTRA_CPP ?=
SIM_OBJ ?= $(SIM_DIR)/obj
SIM_BIN := $(SIM_OBJ)/bench
SIM_TB_SOURCES := $(sort $(wildcard tb/top/*.cpp))
SIM_TB_HEADERS := $(wildcard tb/top/*.hpp)
SIM_TB_CONFIG := tb/top/bench.vlt
SIM_SCENARIOS := smoke classes threshold flow errors clockstop resets boardreset txrepost framing parity \
  training latelock lockgaps
DECODER_LIB := $(BUILD)/decoder/libreach_lzo_decoder.a
FULLRATE_PAGES ?= 2000

# X handling makes every uninitialized flop random, so reset is really tested.
SIM_VERILATOR_FLAGS := --cc --exe --build --build-jobs 0 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module reach_lzo_top \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2 OBJCACHE="

.PHONY: sim sim-selftest fullrate hammer saturate fullrate-selftest

$(SIM_BIN): $(SIM_DUT) $(SIM_MODELS) $(SIM_TB_SOURCES) $(SIM_TB_HEADERS) $(SIM_TB_CONFIG) $(SIM_EXTRA_CPP) $(MODEL_LIB) $(DECODER_LIB)
	@mkdir -p $(SIM_OBJ)
	@echo "sim: building the bench on $(words $(SIM_DUT)) design sources"
	verilator $(SIM_VERILATOR_FLAGS) --Mdir $(SIM_OBJ) -o bench \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath tb/top) -I$(abspath $(MODEL_INCLUDE)) -I$(abspath decoder/include)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB)) $(abspath $(DECODER_LIB))" \
	  $(SIM_TB_CONFIG) $(SIM_DUT) $(SIM_MODELS) $(abspath $(SIM_TB_SOURCES) $(SIM_EXTRA_CPP)) > $(SIM_OBJ)/build.log 2>&1 \
	  || { tail -n 40 $(SIM_OBJ)/build.log; exit 1; }

# one scenario, its log kept in the build folder and its lines tagged, since CI runs them side by side
sim-%: $(SIM_BIN)
	@echo "sim: scenario $* started"
	@( $(SIM_BIN) --scenario $* --seed $(SEED); echo $$? > $(SIM_DIR)/$*.rc ) 2>&1 \
	  | tee $(SIM_DIR)/$*.log | sed -u "s/^/[$*] /"
	@test "$$(cat $(SIM_DIR)/$*.rc)" = 0 || { echo "sim: scenario $* FAILED (log $(SIM_DIR)/$*.log)"; exit 1; }
	@echo "sim: scenario $* passed"

sim: $(addprefix sim-,$(SIM_SCENARIOS))
	@echo "sim: all $(words $(SIM_SCENARIOS)) scenarios passed"

# the checker must reject a completion with one corrupted payload byte
sim-selftest: $(SIM_BIN)
	@( $(SIM_BIN) --scenario classes --seed $(SEED) --corrupt-completion; echo $$? > $(SIM_DIR)/selftest.rc ) \
	  > $(SIM_DIR)/selftest.log 2>&1
	@grep "FAIL" $(SIM_DIR)/selftest.log | head -n 3
	@if test "$$(cat $(SIM_DIR)/selftest.rc)" != 0 && grep -q "differs from the model\|round trip failed" $(SIM_DIR)/selftest.log; \
	then echo "sim-selftest: the corrupted completion was rejected"; \
	else echo "sim-selftest: FAIL: the corrupted completion was not caught"; exit 1; fi

fullrate: $(SIM_BIN)
	( $(SIM_BIN) --scenario fullrate --seed $(SEED) --pages $(FULLRATE_PAGES); echo $$? > $(SIM_DIR)/fullrate.rc ) 2>&1 \
	  | tee $(SIM_DIR)/fullrate.log
	@test "$$(cat $(SIM_DIR)/fullrate.rc)" = 0

hammer: $(SIM_BIN)
	( $(SIM_BIN) --scenario hammer --seed $(SEED) --pages $(FULLRATE_PAGES); echo $$? > $(SIM_DIR)/hammer.rc ) 2>&1 \
	  | tee $(SIM_DIR)/hammer.log
	@test "$$(cat $(SIM_DIR)/hammer.rc)" = 0

# hammer pages offered at 140,000 a second, above the target
saturate: $(SIM_BIN)
	( $(SIM_BIN) --scenario hammer --seed $(SEED) --pages $(FULLRATE_PAGES) --offered-rate 140000; echo $$? > $(SIM_DIR)/saturate.rc ) 2>&1 \
	  | tee $(SIM_DIR)/saturate.log
	@test "$$(cat $(SIM_DIR)/saturate.rc)" = 0

# a short fullrate run with both cycle limits lowered to 3,000 must fail on each
fullrate-selftest: $(SIM_BIN)
	@echo "fullrate-selftest: 200 pages with the page cap and the class mean limit at 3000 cycles"
	@( $(SIM_BIN) --scenario fullrate --seed $(SEED) --pages 200 --page-cycle-cap 3000 --mean-cycle-cap 3000; \
	  echo $$? > $(SIM_DIR)/fullrate-selftest.rc ) > $(SIM_DIR)/fullrate-selftest.log 2>&1
	@grep "FAIL\|over the 3000-cycle cap$$" $(SIM_DIR)/fullrate-selftest.log | head -n 8
	@if test "$$(cat $(SIM_DIR)/fullrate-selftest.rc)" != 0 \
	  && grep -q "FAIL.* pages over the 3000-cycle cap" $(SIM_DIR)/fullrate-selftest.log \
	  && grep -q "FAIL.*text pages average .* over the 3000-cycle limit" $(SIM_DIR)/fullrate-selftest.log \
	  && grep -q "FAIL.*pointer pages average .* over the 3000-cycle limit" $(SIM_DIR)/fullrate-selftest.log; \
	then echo "fullrate-selftest: the lowered page cap and class mean limit were both reported"; \
	else echo "fullrate-selftest: FAIL: a lowered cycle limit was not reported (log $(SIM_DIR)/fullrate-selftest.log)"; exit 1; fi

# The bench must catch an output unit whose literal read grant differs from
# its engine's, planted by holding the ready bit of slot 1 high.
GRANT_SELFTEST_DIR := $(SIM_DIR)/grant-selftest

.PHONY: sim-grant-selftest

sim-grant-selftest: $(RTL_SOURCES)
	@mkdir -p $(GRANT_SELFTEST_DIR)
	sed 's/literal_read_request \&\& literal_read_ready\[literal_read_slot\];/literal_read_request \&\& (literal_read_ready[literal_read_slot] || literal_read_slot);/' \
	  rtl/engine/output_unit.sv > $(GRANT_SELFTEST_DIR)/output_unit.sv
	@if cmp -s rtl/engine/output_unit.sv $(GRANT_SELFTEST_DIR)/output_unit.sv; then \
	  echo "sim-grant-selftest: FAIL: the planted bug did not apply"; exit 1; fi
	$(MAKE) --no-print-directory $(GRANT_SELFTEST_DIR)/obj/bench SIM_OBJ=$(GRANT_SELFTEST_DIR)/obj \
	  SIM_DUT="$(filter-out rtl/engine/output_unit.sv,$(RTL_SOURCES)) $(GRANT_SELFTEST_DIR)/output_unit.sv"
	@( $(GRANT_SELFTEST_DIR)/obj/bench --scenario classes --seed $(SEED); echo $$? > $(GRANT_SELFTEST_DIR)/run.rc ) \
	  > $(GRANT_SELFTEST_DIR)/run.log 2>&1
	@grep -m 3 "FAIL" $(GRANT_SELFTEST_DIR)/run.log; grep "^literal read grants" $(GRANT_SELFTEST_DIR)/run.log || true
	@if test "$$(cat $(GRANT_SELFTEST_DIR)/run.rc)" != 0 && grep -q "FAIL.*literal read grant" $(GRANT_SELFTEST_DIR)/run.log; \
	then echo "sim-grant-selftest: the differing grant was caught"; \
	else echo "sim-grant-selftest: FAIL: the differing grant passed"; exit 1; fi
