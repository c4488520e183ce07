# Line coverage of the RTL

COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_TOP := $(COVERAGE_DIR)/top
COVERAGE_FLAGS := --coverage-line
COVERAGE_BAR ?= 90
COVERAGE_SUMMARY := python3 flow/coverage_summary.py --rtl rtl

# Most unit harnesses delete their model without calling final(), so the bound
# writer also writes from its class destructor, which Verilator runs on
# delete. It must not be inlined, or the destructor text is dropped. The file
# name comes from COVERAGE_FILE, because the top-level bench replaces the
# simulator's plusargs with its own.
define COVERAGE_WRITER
// Coverage count writer
module coverage_writer;
  /*verilator no_inline_module*/
`systemc_header
#include <cstdlib>
`systemc_dtor
  vlSymsp->_vm_contextp__->coveragep()->write(std::getenv("COVERAGE_FILE") ? std::getenv("COVERAGE_FILE") : "coverage.dat");
`verilog
  final $$c("vlSymsp->_vm_contextp__->coveragep()->write(std::getenv(\"COVERAGE_FILE\") ? std::getenv(\"COVERAGE_FILE\") : \"coverage.dat\");");
endmodule

bind $(1) coverage_writer coverage_writer_instance ();
endef

# run one bench, which must pass and leave its counts
# $(1) label, $(2) data file, $(3) command
define COVERAGE_RUN
@echo "coverage: $(1) started"
@rm -f $(2)
@( COVERAGE_FILE=$(abspath $(2)) $(3); echo $$? > $(2:.dat=.rc) ) > $(2:.dat=.log) 2>&1
@tail -n 1 $(2:.dat=.log) | sed "s/^/coverage: $(1): /"
@test "$$(cat $(2:.dat=.rc))" = 0 || { echo "coverage: $(1) FAILED (log $(2:.dat=.log))"; exit 1; }
@test -s $(2) || { echo "coverage: $(1) wrote no coverage data"; exit 1; }
endef

COVERAGE_UNITS := control engine output link_rx slot_sync link_tx hash
COVERAGE_UNIT_DATA := $(foreach unit,$(COVERAGE_UNITS),$(COVERAGE_DIR)/$(unit)/$(unit).dat)

# The scenario list lives in mk/sim.mk, which is read after this file, so the
# prerequisites that use it are expanded a second time.
.SECONDEXPANSION:
COVERAGE_TOP_DATA = $(addprefix $(COVERAGE_TOP)/,$(addsuffix .dat,$(SIM_SCENARIOS)))

.PHONY: coverage coverage-top coverage-units coverage-combined coverage-check

$(COVERAGE_DIR)/%/coverage_writer.sv: mk/coverage.mk
	$(shell mkdir -p $(@D))$(file > $@,$(call COVERAGE_WRITER,$(COVERAGE_BIND_$*)))

# The engine and output unit harnesses read signals flattened into the top,
# which a module kept apart would stop, so their writer goes into a leaf and
# the modules above it are inlined by name.
define COVERAGE_INLINE
`verilator_config
$(foreach module,$(1),inline -module "$(module)"
)
endef

$(COVERAGE_DIR)/%/inline.vlt: mk/coverage.mk
	$(shell mkdir -p $(@D))$(file > $@,$(call COVERAGE_INLINE,$(COVERAGE_INLINE_$*)))

COVERAGE_INLINE_engine := page_engine candidate_compare page_buffer page_buffer_ram
COVERAGE_INLINE_output := output_unit output_buffer sync_bit

COVERAGE_BIND_top := reach_lzo_top
COVERAGE_BIND_control := control
COVERAGE_BIND_engine := command_fifo
COVERAGE_BIND_output := output_packer
COVERAGE_BIND_link_rx := tb_link_rx
COVERAGE_BIND_slot_sync := slot_sync
COVERAGE_BIND_link_tx := tb_link_tx
COVERAGE_BIND_hash := hash_banks_tb

# top-level bench, built as mk/sim.mk builds it, with line coverage
$(COVERAGE_TOP)/obj/bench: $(wildcard rtl/*/*.sv sim/ecp5/*.v tb/top/*.cpp tb/top/*.hpp tb/top/*.vlt) \
  $(COVERAGE_TOP)/coverage_writer.sv $(BUILD)/model/libreach_lzo_model.a $(BUILD)/decoder/libreach_lzo_decoder.a
	@echo "coverage: building the top-level bench with line coverage"
	verilator $(SIM_VERILATOR_FLAGS) $(COVERAGE_FLAGS) --Mdir $(@D) -o bench \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath tb/top) -I$(abspath $(MODEL_INCLUDE)) -I$(abspath decoder/include)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB)) $(abspath $(DECODER_LIB))" \
	  $(SIM_TB_CONFIG) $(RTL_SOURCES) $(SIM_MODELS) $(COVERAGE_TOP)/coverage_writer.sv $(abspath $(SIM_TB_SOURCES)) \
	  > $(COVERAGE_TOP)/build.log 2>&1 || { tail -n 40 $(COVERAGE_TOP)/build.log; exit 1; }

$(COVERAGE_TOP)/%.dat: $(COVERAGE_TOP)/obj/bench
	$(call COVERAGE_RUN,scenario $*,$@,$(COVERAGE_TOP)/obj/bench --scenario $* --seed $(SEED))

coverage-top: $$(COVERAGE_TOP_DATA)
	verilator_coverage --write $(COVERAGE_TOP)/merged.dat $(COVERAGE_TOP_DATA)
	verilator_coverage --write-info $(COVERAGE_TOP)/top.info $(COVERAGE_TOP)/merged.dat
	@rm -rf $(COVERAGE_TOP)/annotated
	verilator_coverage --annotate $(COVERAGE_TOP)/annotated --annotate-min 1 $(COVERAGE_TOP)/merged.dat
	$(COVERAGE_SUMMARY) --label "top-level bench, $(words $(SIM_SCENARIOS)) scenarios" \
	  --markdown $(COVERAGE_TOP)/summary.md $(COVERAGE_TOP)/top.info --data $(COVERAGE_TOP_DATA)

# unit benches, each built as its own makefile builds it, with line coverage
COVERAGE_UNIT_FLAGS := --cc --exe --build --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style $(COVERAGE_FLAGS)

$(COVERAGE_DIR)/control/obj/bench: $$(CONTROL_SOURCES) tb/control/tb_control.cpp $(COVERAGE_DIR)/control/coverage_writer.sv
	@echo "coverage: building the control unit bench with line coverage"
	verilator $(COVERAGE_UNIT_FLAGS) -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" --top-module control \
	  --Mdir $(@D) -o bench $(CONTROL_SOURCES) $(COVERAGE_DIR)/control/coverage_writer.sv $(abspath tb/control/tb_control.cpp) \
	  > $(dir $(@D))build.log 2>&1 || { tail -n 40 $(dir $(@D))build.log; exit 1; }

$(COVERAGE_DIR)/engine/obj/bench: $$(ENGINE_SOURCES) tb/engine/engine_tb.cpp $$(ENGINE_MODEL_LIB) \
  $(COVERAGE_DIR)/engine/coverage_writer.sv $(COVERAGE_DIR)/engine/inline.vlt
	@echo "coverage: building the engine unit bench with line coverage"
	verilator $(COVERAGE_UNIT_FLAGS) -O2 --public-flat-rw --top-module page_engine \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model/include" --Mdir $(@D) -o bench $(COVERAGE_DIR)/engine/inline.vlt \
	  $(ENGINE_SOURCES) $(COVERAGE_DIR)/engine/coverage_writer.sv $(abspath tb/engine/engine_tb.cpp $(ENGINE_MODEL_LIB)) \
	  > $(dir $(@D))build.log 2>&1 || { tail -n 40 $(dir $(@D))build.log; exit 1; }

$(COVERAGE_DIR)/output/obj/bench: $$(OUTPUT_SOURCES) $$(OUTPUT_TB) $$(MODEL_LIB) $(COVERAGE_DIR)/output/coverage_writer.sv \
  $(COVERAGE_DIR)/output/inline.vlt
	@echo "coverage: building the output unit bench with line coverage"
	verilator $(COVERAGE_UNIT_FLAGS) --public-flat-rw --top-module output_unit \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath $(MODEL_INCLUDE))" -LDFLAGS "$(abspath $(MODEL_LIB))" --Mdir $(@D) -o bench \
	  $(COVERAGE_DIR)/output/inline.vlt $(OUTPUT_SOURCES) $(COVERAGE_DIR)/output/coverage_writer.sv $(abspath $(OUTPUT_TB)) \
	  > $(dir $(@D))build.log 2>&1 || { tail -n 40 $(dir $(@D))build.log; exit 1; }

$(COVERAGE_DIR)/link_rx/obj/bench: $$(LINK_RX_SOURCES) $$(LINK_RX_TB) $(COVERAGE_DIR)/link_rx/coverage_writer.sv
	@echo "coverage: building the receiver unit bench with line coverage"
	verilator $(COVERAGE_UNIT_FLAGS) -O2 -CFLAGS "-O2 -std=c++17" --top-module tb_link_rx --Mdir $(@D) -o bench \
	  $(LINK_RX_SOURCES) $(filter %.sv,$(LINK_RX_TB)) $(COVERAGE_DIR)/link_rx/coverage_writer.sv \
	  $(abspath $(filter %.cpp,$(LINK_RX_TB))) > $(dir $(@D))build.log 2>&1 || { tail -n 40 $(dir $(@D))build.log; exit 1; }

$(COVERAGE_DIR)/slot_sync/obj/bench: rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/link/slot_sync.sv tb/link_rx/tb_slot_sync.cpp \
  $(COVERAGE_DIR)/slot_sync/coverage_writer.sv
	@echo "coverage: building the slot handshake unit bench with line coverage"
	verilator $(COVERAGE_UNIT_FLAGS) -O2 -CFLAGS "-O2 -std=c++17" --top-module slot_sync --Mdir $(@D) -o bench \
	  rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/link/slot_sync.sv $(COVERAGE_DIR)/slot_sync/coverage_writer.sv \
	  $(abspath tb/link_rx/tb_slot_sync.cpp) > $(dir $(@D))build.log 2>&1 || { tail -n 40 $(dir $(@D))build.log; exit 1; }

$(COVERAGE_DIR)/link_tx/obj/bench: $$(LINK_TX_SIM_SOURCES) $$(LINK_TX_TB) $(COVERAGE_DIR)/link_tx/coverage_writer.sv
	@echo "coverage: building the transmitter unit bench with line coverage"
	verilator $(COVERAGE_UNIT_FLAGS) -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" --top-module tb_link_tx \
	  --Mdir $(@D) -o bench $(LINK_TX_SIM_SOURCES) $(filter %.sv,$(LINK_TX_TB)) $(COVERAGE_DIR)/link_tx/coverage_writer.sv \
	  $(abspath $(filter %.cpp,$(LINK_TX_TB))) > $(dir $(@D))build.log 2>&1 || { tail -n 40 $(dir $(@D))build.log; exit 1; }

$(COVERAGE_DIR)/hash/obj/bench: rtl/pkg/lzo_pkg.sv $$(HASH_SOURCES) $$(HASH_TB_SOURCES) $$(HASH_TB_MAIN) \
  $(COVERAGE_DIR)/hash/coverage_writer.sv
	@echo "coverage: building the hash bank unit bench with line coverage"
	verilator $(COVERAGE_UNIT_FLAGS) --x-assign unique --x-initial unique -CFLAGS "-O2 -std=c++17" -O2 \
	  --top-module hash_banks_tb --Mdir $(@D) -o bench \
	  rtl/pkg/lzo_pkg.sv $(HASH_SOURCES) $(HASH_TB_SOURCES) $(COVERAGE_DIR)/hash/coverage_writer.sv \
	  $(abspath $(HASH_TB_MAIN)) > $(dir $(@D))build.log 2>&1 || { tail -n 40 $(dir $(@D))build.log; exit 1; }

$(COVERAGE_DIR)/control/control.dat: $(COVERAGE_DIR)/control/obj/bench
	$(call COVERAGE_RUN,control unit test,$@,$< +seed=$(CONTROL_SEED))

$(COVERAGE_DIR)/engine/engine.dat: $(COVERAGE_DIR)/engine/obj/bench
	$(call COVERAGE_RUN,engine unit test,$@,$< --seed $(SEED))

$(COVERAGE_DIR)/output/output.dat: $(COVERAGE_DIR)/output/obj/bench
	$(call COVERAGE_RUN,output unit test,$@,$< --seed $(OUTPUT_SEED) --cases $(OUTPUT_CASES))

$(COVERAGE_DIR)/link_rx/link_rx.dat: $(COVERAGE_DIR)/link_rx/obj/bench
	$(call COVERAGE_RUN,receiver unit test,$@,timeout 300 $<)

$(COVERAGE_DIR)/slot_sync/slot_sync.dat: $(COVERAGE_DIR)/slot_sync/obj/bench
	$(call COVERAGE_RUN,slot handshake unit test,$@,timeout 120 $<)

$(COVERAGE_DIR)/link_tx/link_tx.dat: $(COVERAGE_DIR)/link_tx/obj/bench
	$(call COVERAGE_RUN,transmitter unit test,$@,$< +seed=$(LINK_TX_SEED))

$(COVERAGE_DIR)/hash/hash.dat: $(COVERAGE_DIR)/hash/obj/bench
	$(call COVERAGE_RUN,hash bank unit test,$@,$< --seed=$(firstword $(HASH_TEST_SEEDS)) +verilator+rand+reset+2)

coverage-units: $(COVERAGE_UNIT_DATA)

coverage-combined: coverage-top coverage-units
	verilator_coverage --write $(COVERAGE_DIR)/combined.dat $(COVERAGE_TOP)/merged.dat $(COVERAGE_UNIT_DATA)
	verilator_coverage --write-info $(COVERAGE_DIR)/combined.info $(COVERAGE_DIR)/combined.dat
	$(COVERAGE_SUMMARY) --label "combined, top-level bench and $(words $(COVERAGE_UNITS)) unit benches" \
	  --markdown $(COVERAGE_DIR)/combined.md $(COVERAGE_DIR)/combined.info \
	  --data $(COVERAGE_TOP)/merged.dat $(COVERAGE_UNIT_DATA)

coverage: coverage-top coverage-combined
	@echo "coverage: figures in $(COVERAGE_TOP)/summary.md and $(COVERAGE_DIR)/combined.md"

# fail when the top-level bench covers less than the bar
coverage-check: coverage-top
	$(COVERAGE_SUMMARY) --bar $(COVERAGE_BAR) $(COVERAGE_TOP)/top.info --data $(COVERAGE_TOP_DATA)
