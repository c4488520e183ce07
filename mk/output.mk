# Output unit: unit test and out-of-context timing

OUTPUT_SOURCES := rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/engine/output_buffer.sv \
  rtl/engine/output_packer.sv rtl/engine/output_unit.sv

OUTPUT_DIR := $(BUILD)/output
OUTPUT_SIM := $(OUTPUT_DIR)/obj/Voutput_unit
OUTPUT_TB := tb/output/output_tb.cpp
OUTPUT_SEED ?= $(SEED)
OUTPUT_CASES := tests/cases

.PHONY: unit-test output-test output-test-long output-ooc

unit-test: output-test output-netlist-test

# simulator with the model linked in
$(OUTPUT_SIM): $(OUTPUT_SOURCES) $(OUTPUT_TB) $(MODEL_LIB) $(wildcard model/include/reach_lzo/*.hpp)
	@mkdir -p $(OUTPUT_DIR)/obj
	verilator --cc --exe --build -j 4 --top-module output_unit --public-flat-rw \
	  -Wno-fatal \
	  --Mdir $(OUTPUT_DIR)/obj -o Voutput_unit \
	  -CFLAGS "-O2 -std=c++17 -I$(abspath $(MODEL_INCLUDE))" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  $(OUTPUT_SOURCES) $(abspath $(OUTPUT_TB)) > $(OUTPUT_DIR)/verilator.log

output-test: $(OUTPUT_SIM)
	$(OUTPUT_SIM) --seed $(OUTPUT_SEED) --cases $(OUTPUT_CASES)

output-test-long: $(OUTPUT_SIM)
	$(OUTPUT_SIM) --seed $(OUTPUT_SEED) --cases $(OUTPUT_CASES) --long

# The bare unit at 100 MHz through the shared script, then the unit with the
# transmitter's read flops, each clock against its own target (the transmit
# clock has no flop-to-flop path inside the bare unit).
OUTPUT_OOC_CLOCKS := $(OUTPUT_DIR)/ooc-clocks

output-ooc: $(OUTPUT_SOURCES) tb/output/output_unit_ooc.sv tb/output/ooc_clocks.py
	@mkdir -p $(OUTPUT_DIR)/ooc $(OUTPUT_OOC_CLOCKS)
	flow/ooc.sh output_unit 100 $(OUTPUT_DIR)/ooc $(OUTPUT_SOURCES)
	yosys -q -l $(OUTPUT_OOC_CLOCKS)/synth.log \
	  -p "read_verilog -sv $(OUTPUT_SOURCES) tb/output/output_unit_ooc.sv; synth_ecp5 -top output_unit_ooc -nowidelut -json $(OUTPUT_OOC_CLOCKS)/output_unit_ooc.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --seed $(SEED) \
	  --json $(OUTPUT_OOC_CLOCKS)/output_unit_ooc.json --out-of-context --placer static \
	  --pre-pack tb/output/ooc_clocks.py --report $(OUTPUT_OOC_CLOCKS)/report.json \
	  --log $(OUTPUT_OOC_CLOCKS)/pnr.log --quiet || true
	python3 tb/output/check_clocks.py $(OUTPUT_OOC_CLOCKS)/report.json core_clk=100 tx_clk=165

# The same testbench on the Yosys netlist, to catch a front-end reading that
# differs from the simulator's. The output buffer's DP16KD stays a cell there
# and runs on the netlist tests' block RAM model. Internal probes and the
# read-side bit flips are left out, because the netlist renames the memories.
OUTPUT_NETLIST := $(OUTPUT_DIR)/netlist/output_unit_netlist.v
OUTPUT_NETLIST_SIM := $(OUTPUT_DIR)/netlist/obj/Voutput_unit
OUTPUT_SMOKE := branches,thresholds,parity,status,overlap,resets

.PHONY: output-netlist-test

$(OUTPUT_NETLIST): $(OUTPUT_SOURCES) tb/netlist/DP16KD.v
	@mkdir -p $(dir $@)
	yosys -q -l $(OUTPUT_DIR)/netlist/yosys.log -p "read_verilog -lib tb/netlist/DP16KD.v; read_verilog -sv $(OUTPUT_SOURCES); \
	  synth -flatten -top output_unit -run :fine; memory -nomap; opt -full; techmap; opt -fast; \
	  abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX; opt_clean; write_verilog -noattr $@"

$(OUTPUT_NETLIST_SIM): $(OUTPUT_NETLIST) tb/netlist/DP16KD.v $(OUTPUT_TB) $(MODEL_LIB)
	@mkdir -p $(OUTPUT_DIR)/netlist/obj
	verilator --cc --exe --build -j 4 --top-module output_unit -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(OUTPUT_DIR)/netlist/obj -o Voutput_unit \
	  -CFLAGS "-O1 -std=c++17 -DOUTPUT_NETLIST -I$(abspath $(MODEL_INCLUDE))" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  $(OUTPUT_NETLIST) tb/netlist/DP16KD.v $(abspath $(OUTPUT_TB)) > $(OUTPUT_DIR)/netlist/verilator.log

output-netlist-test: $(OUTPUT_NETLIST_SIM)
	$(OUTPUT_NETLIST_SIM) --seed $(OUTPUT_SEED) --only $(OUTPUT_SMOKE)

# Run the unit beside its own sources at an earlier commit
# (OUTPUT_REFERENCE_COMMIT) on the testbench's traffic and compare every output
# port at every edge of both clocks. The reference modules are renamed on the
# way in and bound into the unit, so the testbench and its probes stay as they
# are. OUTPUT_LOCKSTEP_RTL can name other unit sources, such as a planted copy.
OUTPUT_REFERENCE_COMMIT ?= 813bea6
OUTPUT_REFERENCE ?= $(BUILD)/output-ref/$(OUTPUT_REFERENCE_COMMIT)
OUTPUT_LOCKSTEP_RTL ?= $(OUTPUT_SOURCES)
OUTPUT_LOCKSTEP_BUILD ?= $(OUTPUT_DIR)/lockstep
OUTPUT_LOCKSTEP_RUNS ?= 1 2 3-long

.PHONY: output-lockstep

output-lockstep: $(OUTPUT_LOCKSTEP_RTL) tb/output/output_unit_lockstep.sv $(OUTPUT_TB) $(MODEL_LIB)
	@mkdir -p $(OUTPUT_REFERENCE) $(OUTPUT_LOCKSTEP_BUILD)/reference
	@test -f $(OUTPUT_REFERENCE)/output_unit.sv || for file in $(OUTPUT_SOURCES); do \
	  git show $(OUTPUT_REFERENCE_COMMIT):$$file > $(OUTPUT_REFERENCE)/$$(basename $$file) || exit 1; done
	@test -s $(OUTPUT_REFERENCE)/output_unit.sv || { echo "output-lockstep: FAIL: no reference sources in $(OUTPUT_REFERENCE)"; exit 1; }
	for file in $(notdir $(OUTPUT_SOURCES)); do \
	  sed -E 's/\b(output_unit|output_packer|output_buffer|sync_bit|lzo_pkg)\b/\1_reference/g' \
	    $(OUTPUT_REFERENCE)/$$file > $(OUTPUT_LOCKSTEP_BUILD)/reference/$$file || exit 1; done
	@echo "output-lockstep: $(OUTPUT_LOCKSTEP_RTL) against commit $(OUTPUT_REFERENCE_COMMIT)"
	verilator --cc --exe --build -j 3 --top-module output_unit --public-flat-rw -Wno-fatal \
	  --Mdir $(OUTPUT_LOCKSTEP_BUILD)/obj -o Voutput_unit \
	  -CFLAGS "-O2 -std=c++17 -DOUTPUT_LOCKSTEP -I$(abspath $(MODEL_INCLUDE))" \
	  -LDFLAGS "$(abspath $(MODEL_LIB))" \
	  $(OUTPUT_LOCKSTEP_RTL) $(addprefix $(OUTPUT_LOCKSTEP_BUILD)/reference/,$(notdir $(OUTPUT_SOURCES))) \
	  tb/output/output_unit_lockstep.sv $(abspath $(OUTPUT_TB)) \
	  > $(OUTPUT_LOCKSTEP_BUILD)/verilator.log 2>&1 || { tail -30 $(OUTPUT_LOCKSTEP_BUILD)/verilator.log; exit 1; }
	@for run in $(OUTPUT_LOCKSTEP_RUNS); do \
	  seed=$${run%-long}; mode=; [ "$$run" = "$$seed" ] || mode=--long; \
	  log=$(OUTPUT_LOCKSTEP_BUILD)/run-$$run.log; \
	  echo "output-lockstep: seed $$seed $${mode:-short} run"; \
	  $(OUTPUT_LOCKSTEP_BUILD)/obj/Voutput_unit --seed $$seed --cases $(OUTPUT_CASES) $$mode > $$log 2>&1; status=$$?; \
	  grep -m 3 "^    ERROR lockstep" $$log; \
	  grep -E "^(lockstep: .* compared|FAIL|PASS: lockstep|[0-9]+ passed, )" $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS: lockstep" $$log || grep -q "^FAIL" $$log; then \
	    echo "output-lockstep: FAIL: seed $$seed $${mode:-short} run (see $$log)"; exit 1; fi; \
	  echo "output-lockstep: seed $$seed $${mode:-short} run matches the reference"; done
