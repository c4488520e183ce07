# Line coverage of the RTL

COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_TOP := $(COVERAGE_DIR)/top
COVERAGE_HASH := $(COVERAGE_DIR)/hash
COVERAGE_FLAGS := --coverage-line
COVERAGE_BAR ?= 90
COVERAGE_SUMMARY := python3 flow/coverage_summary.py --rtl rtl

# The harnesses have no hook that writes the counts, so a bound module writes
# them from its final block. The file name comes from COVERAGE_FILE because
# the top-level bench replaces the simulator's plusargs with its own.
define COVERAGE_WRITER
// Coverage count writer
module coverage_writer;
  final $$c("vlSymsp->_vm_contextp__->coveragep()->write(std::getenv(\"COVERAGE_FILE\") ? std::getenv(\"COVERAGE_FILE\") : \"coverage.dat\");");
endmodule

bind $(1) coverage_writer coverage_writer_instance ();
endef

COVERAGE_TOP_BENCH := $(COVERAGE_TOP)/obj/bench
COVERAGE_TOP_WRITER := $(COVERAGE_TOP)/coverage_writer.sv
COVERAGE_SCENARIOS := smoke classes threshold flow errors clockstop resets
COVERAGE_TOP_DATA := $(addprefix $(COVERAGE_TOP)/,$(addsuffix .dat,$(COVERAGE_SCENARIOS)))
COVERAGE_HASH_BENCH := $(COVERAGE_HASH)/obj/Vhash_banks_tb
COVERAGE_HASH_WRITER := $(COVERAGE_HASH)/coverage_writer.sv

.PHONY: coverage coverage-top coverage-combined coverage-check

$(COVERAGE_TOP) $(COVERAGE_HASH):
	mkdir -p $@

$(COVERAGE_TOP_WRITER): mk/coverage.mk | $(COVERAGE_TOP)
	$(file > $@,$(call COVERAGE_WRITER,reach_lzo_top))

$(COVERAGE_HASH_WRITER): mk/coverage.mk | $(COVERAGE_HASH)
	$(file > $@,$(call COVERAGE_WRITER,hash_banks_tb))

# top-level bench, built as mk/sim.mk builds it, with line coverage
$(COVERAGE_TOP_BENCH): $(wildcard rtl/*/*.sv sim/ecp5/*.v tb/top/*.cpp tb/top/*.hpp) $(COVERAGE_TOP_WRITER) \
  $(BUILD)/model/libreach_lzo_model.a $(BUILD)/decoder/libreach_lzo_decoder.a
	@echo "coverage: building the top-level bench with line coverage"
	verilator $(SIM_VERILATOR_FLAGS) $(COVERAGE_FLAGS) --Mdir $(@D) -o bench \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath tb/top) -I$(abspath $(MODEL_INCLUDE)) -I$(abspath decoder/include)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB)) $(abspath $(DECODER_LIB))" \
	  $(RTL_SOURCES) $(SIM_MODELS) $(COVERAGE_TOP_WRITER) $(abspath $(SIM_TB_SOURCES)) > $(COVERAGE_TOP)/build.log 2>&1 \
	  || { tail -n 40 $(COVERAGE_TOP)/build.log; exit 1; }

# one scenario, which must pass and leave its counts
$(COVERAGE_TOP)/%.dat: $(COVERAGE_TOP_BENCH)
	@echo "coverage: scenario $* started"
	@rm -f $@
	@( COVERAGE_FILE=$@ $(COVERAGE_TOP_BENCH) --scenario $* --seed $(SEED); echo $$? > $(COVERAGE_TOP)/$*.rc ) \
	  > $(COVERAGE_TOP)/$*.log 2>&1
	@tail -n 1 $(COVERAGE_TOP)/$*.log | sed "s/^/coverage: scenario $*: /"
	@test "$$(cat $(COVERAGE_TOP)/$*.rc)" = 0 || { echo "coverage: scenario $* FAILED (log $(COVERAGE_TOP)/$*.log)"; exit 1; }
	@test -s $@ || { echo "coverage: scenario $* wrote no coverage data"; exit 1; }

# The scenario list is repeated here because mk/sim.mk is read after this
# file, so it is compared with the simulation's list before every run.
coverage-top: $(COVERAGE_TOP_DATA)
	@test "$(COVERAGE_SCENARIOS)" = "$(SIM_SCENARIOS)" || \
	  { echo "coverage: scenario list differs from SIM_SCENARIOS ($(SIM_SCENARIOS))"; exit 1; }
	verilator_coverage --write $(COVERAGE_TOP)/merged.dat $(COVERAGE_TOP_DATA)
	verilator_coverage --write-info $(COVERAGE_TOP)/top.info $(COVERAGE_TOP)/merged.dat
	@rm -rf $(COVERAGE_TOP)/annotated
	verilator_coverage --annotate $(COVERAGE_TOP)/annotated --annotate-min 1 $(COVERAGE_TOP)/merged.dat
	$(COVERAGE_SUMMARY) --label "top-level bench, $(words $(SIM_SCENARIOS)) scenarios" \
	  --markdown $(COVERAGE_TOP)/summary.md $(COVERAGE_TOP)/top.info --data $(COVERAGE_TOP_DATA)

# hash bank unit bench, the one unit harness that calls final()
$(COVERAGE_HASH_BENCH): rtl/pkg/lzo_pkg.sv $(wildcard rtl/hash/*.sv) tb/hash/hash_banks_tb.sv tb/hash/hash_banks_test.cpp \
  $(COVERAGE_HASH_WRITER)
	@echo "coverage: building the hash bank unit bench with line coverage"
	verilator $(HASH_VERILATOR_FLAGS) -Wno-fatal $(COVERAGE_FLAGS) -Mdir $(@D) \
	  rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) $(HASH_TB_SOURCES) $(COVERAGE_HASH_WRITER) $(HASH_TB_MAIN) \
	  > $(COVERAGE_HASH)/build.log 2>&1 || { tail -n 40 $(COVERAGE_HASH)/build.log; exit 1; }

$(COVERAGE_HASH)/hash.dat: $(COVERAGE_HASH_BENCH)
	@echo "coverage: hash bank unit test started"
	@rm -f $@
	@( COVERAGE_FILE=$@ $(COVERAGE_HASH_BENCH) $(HASH_TEST_ARGS) +verilator+rand+reset+2; echo $$? > $(COVERAGE_HASH)/hash.rc ) \
	  > $(COVERAGE_HASH)/hash.log 2>&1
	@tail -n 1 $(COVERAGE_HASH)/hash.log | sed "s/^/coverage: hash bank unit test: /"
	@test "$$(cat $(COVERAGE_HASH)/hash.rc)" = 0 || { echo "coverage: hash bank unit test FAILED (log $(COVERAGE_HASH)/hash.log)"; exit 1; }
	@test -s $@ || { echo "coverage: hash bank unit test wrote no coverage data"; exit 1; }

coverage-combined: coverage-top $(COVERAGE_HASH)/hash.dat
	verilator_coverage --write-info $(COVERAGE_DIR)/combined.info $(COVERAGE_TOP)/merged.dat $(COVERAGE_HASH)/hash.dat
	$(COVERAGE_SUMMARY) --label "combined, top-level bench and hash bank unit bench" \
	  --markdown $(COVERAGE_DIR)/combined.md $(COVERAGE_DIR)/combined.info \
	  --data $(COVERAGE_TOP)/merged.dat $(COVERAGE_HASH)/hash.dat

coverage: coverage-top coverage-combined
	@echo "coverage: figures in $(COVERAGE_TOP)/summary.md and $(COVERAGE_DIR)/combined.md"

# fail when the top-level bench covers less than the bar
coverage-check: coverage-top
	$(COVERAGE_SUMMARY) --bar $(COVERAGE_BAR) $(COVERAGE_TOP)/top.info --data $(COVERAGE_TOP_DATA)
