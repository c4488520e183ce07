# Four-state reset check of the top level and the netlist smoke test

XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_DESIGN := $(XCHECK_BUILD)/reach_lzo_elaborated.v
XCHECK_TB := tb/xcheck/tb_top_xcheck.sv
# The hash banks instantiate the DP16KD in synthesis, and the netlist model
# stands in for it.
XCHECK_MODELS := $(sort $(wildcard sim/ecp5/*.v)) tb/netlist/DP16KD.v

.PHONY: xcheck-top xcheck-top-rtl xcheck-top-selftest netlist-smoke

# Icarus cannot elaborate the hash banks as written (they index packed arrays
# inside loops), so the design runs as Yosys writes it after proc, with its
# hierarchy and names kept and no optimization or mapping.
$(XCHECK_DESIGN): $(RTL_SOURCES)
	@mkdir -p $(@D)
	@echo "xcheck-top: elaborating $(words $(RTL_SOURCES)) sources with Yosys"
	yosys -q -l $(XCHECK_BUILD)/elaborate.log -p "read_verilog -lib +/ecp5/cells_bb.v tb/netlist/DP16KD.v; \
	  read_verilog -sv $(RTL_SOURCES); hierarchy -check -top reach_lzo_top; proc; memory -nomap; \
	  write_verilog -noattr $@"

# The PLL model measures its input period, so the default precision must be 1 ps.
XCHECK_COMPILE = iverilog -g2012 -c $(XCHECK_BUILD)/timescale.txt -s tb_top_xcheck

$(XCHECK_BUILD)/timescale.txt:
	@mkdir -p $(@D)
	echo "+timescale+1ns/1ps" > $@

$(XCHECK_BUILD)/tb_top_xcheck.vvp: $(XCHECK_TB) $(XCHECK_DESIGN) $(XCHECK_MODELS) $(XCHECK_BUILD)/timescale.txt
	$(XCHECK_COMPILE) -o $@ $(XCHECK_TB) $(XCHECK_DESIGN) $(XCHECK_MODELS)

# A run counts only with its closing line, so a crash or a time-out fails too.
xcheck-top: $(XCHECK_BUILD)/tb_top_xcheck.vvp
	@( timeout 600 vvp -n $<; echo $$? > $(XCHECK_BUILD)/run.rc ) 2>&1 | tee $(XCHECK_BUILD)/run.log
	@test "$$(cat $(XCHECK_BUILD)/run.rc)" = 0 && grep -q "^[0-9]* passed, 0 failed$$" $(XCHECK_BUILD)/run.log \
	  || { echo "xcheck-top: FAILED (log $(XCHECK_BUILD)/run.log)"; exit 1; }
	@echo "xcheck-top: no unknown control signal after reset"

# The same run with every unit but the hash unit as RTL, so that an unknown
# condition takes the language's else branch there.
XCHECK_HASH_SOURCES := $(filter rtl/hash/%,$(RTL_SOURCES))
XCHECK_HASH_DESIGN := $(XCHECK_BUILD)/hash_unit_elaborated.v

$(XCHECK_HASH_DESIGN): $(RTL_PACKAGE) $(XCHECK_HASH_SOURCES)
	@mkdir -p $(@D)
	yosys -q -l $(XCHECK_BUILD)/hash_elaborate.log -p "read_verilog -lib tb/netlist/DP16KD.v; read_verilog -sv $(RTL_PACKAGE) $(XCHECK_HASH_SOURCES); \
	  hierarchy -check -top hash_unit; proc; memory -nomap; write_verilog -noattr $@"

$(XCHECK_BUILD)/tb_top_xcheck_rtl.vvp: $(XCHECK_TB) $(RTL_SOURCES) $(XCHECK_HASH_DESIGN) $(XCHECK_MODELS) $(XCHECK_BUILD)/timescale.txt
	$(XCHECK_COMPILE) -o $@ $(XCHECK_TB) $(filter-out $(XCHECK_HASH_SOURCES),$(RTL_SOURCES)) \
	  $(XCHECK_HASH_DESIGN) $(XCHECK_MODELS) 2> $(XCHECK_BUILD)/rtl_compile.log || { cat $(XCHECK_BUILD)/rtl_compile.log; exit 1; }

xcheck-top-rtl: $(XCHECK_BUILD)/tb_top_xcheck_rtl.vvp
	@( timeout 600 vvp -n $<; echo $$? > $(XCHECK_BUILD)/rtl_run.rc ) 2>&1 | tee $(XCHECK_BUILD)/rtl_run.log
	@test "$$(cat $(XCHECK_BUILD)/rtl_run.rc)" = 0 && grep -q "^[0-9]* passed, 0 failed$$" $(XCHECK_BUILD)/rtl_run.log \
	  || { echo "xcheck-top-rtl: FAILED (log $(XCHECK_BUILD)/rtl_run.log)"; exit 1; }
	@echo "xcheck-top-rtl: no unknown control signal after reset"

# The check must catch one control signal forced unknown after reset.
xcheck-top-selftest: $(XCHECK_DESIGN) $(XCHECK_BUILD)/timescale.txt
	sed "s/^    watching = 1'b1;/&\n    force dut.clear_done = 1'bx;/" $(XCHECK_TB) > $(XCHECK_BUILD)/tb_planted.sv
	@if cmp -s $(XCHECK_TB) $(XCHECK_BUILD)/tb_planted.sv; then \
	  echo "xcheck-top-selftest: FAIL: the unknown value was not planted"; exit 1; fi
	$(XCHECK_COMPILE) -o $(XCHECK_BUILD)/tb_planted.vvp $(XCHECK_BUILD)/tb_planted.sv $(XCHECK_DESIGN) $(XCHECK_MODELS)
	@( timeout 600 vvp -n $(XCHECK_BUILD)/tb_planted.vvp; echo $$? > $(XCHECK_BUILD)/planted.rc ) \
	  > $(XCHECK_BUILD)/planted.log 2>&1
	@grep "FAIL" $(XCHECK_BUILD)/planted.log | head -n 3; tail -n 2 $(XCHECK_BUILD)/planted.log
	@if test "$$(cat $(XCHECK_BUILD)/planted.rc)" != 0 && grep -q "FAIL: clear_done" $(XCHECK_BUILD)/planted.log; \
	then echo "xcheck-top-selftest: the unknown clear_done was caught"; \
	else echo "xcheck-top-selftest: FAIL: the unknown clear_done passed"; exit 1; fi

# Netlist smoke test
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_VERILOG := $(NETLIST_BUILD)/reach_lzo_netlist.v
NETLIST_OBJ := $(NETLIST_BUILD)/obj
NETLIST_BENCH := $(NETLIST_OBJ)/bench
NETLIST_TIMEOUT ?= 7200
YOSYS_SHARE := $(or $(shell yosys-config --datdir 2>/dev/null),$(abspath $(dir $(shell command -v yosys))../share/yosys))
YOSYS_ECP5 := $(YOSYS_SHARE)/ecp5

# Yosys's cell library stubs DP16KD out, so the project's model replaces it.
# The includes of its cells_sim.v are taken in place, without that stub.
NETLIST_CELLS := $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh tb/netlist/DP16KD.v
NETLIST_LIBRARY := $(NETLIST_CELLS) $(SIM_MODELS)

# The spi_miso tristate stays a generic Yosys cell, modelled in its simcells.v.
NETLIST_GENERIC := $(YOSYS_SHARE)/simcells.v
NETLIST_VERILATOR_FLAGS := --cc --exe --build --build-jobs 0 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --x-assign unique --x-initial unique --top-module reach_lzo_top \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1 OBJCACHE="

.PHONY: netlist-ram-test netlist-ram-selftest netlist-smoke-selftest

# The netlist is the one the place and route flow reads, synthesized here
# with the flow's own script so that it follows every RTL change.
$(NETLIST_BUILD)/synth/reach_lzo.json: $(RTL_SOURCES) flow/synth.sh
	@mkdir -p $(@D)
	@date +%s > $(NETLIST_BUILD)/synth.start
	flow/synth.sh $(NETLIST_BUILD)/synth $(RTL_SOURCES)
	@echo "netlist-smoke: synthesis took $$(( $$(date +%s) - $$(cat $(NETLIST_BUILD)/synth.start) )) s"

$(NETLIST_VERILOG): $(NETLIST_BUILD)/synth/reach_lzo.json
	yosys -q -l $(NETLIST_BUILD)/write.log -p "read_json $<; delete t:\$$scopeinfo; write_verilog -noattr $@"

# block RAMs of the design, synthesized alone for the model check
$(NETLIST_BUILD)/ram/%_netlist.v: $(RTL_SOURCES)
	@mkdir -p $(@D)
	yosys -q -l $(NETLIST_BUILD)/ram/$*.log -p "read_verilog -sv $(filter %/$*.sv,$(RTL_SOURCES)); \
	  synth_ecp5 -top $* -nowidelut; rename $* $*_netlist; write_verilog -noattr $@"

# copy B of the page buffer, the same block with both slots in 1024 rows
$(NETLIST_BUILD)/ram/page_buffer_ram_wide_netlist.v: rtl/engine/page_buffer_ram.sv
	@mkdir -p $(@D)
	yosys -q -l $(NETLIST_BUILD)/ram/page_buffer_ram_wide.log -p "read_verilog -sv $<; \
	  chparam -set ROW_BITS 10 page_buffer_ram; synth_ecp5 -top page_buffer_ram -nowidelut; \
	  rename page_buffer_ram page_buffer_ram_wide_netlist; write_verilog -noattr $@"

NETLIST_RAMS := $(NETLIST_BUILD)/ram/page_buffer_ram_netlist.v $(NETLIST_BUILD)/ram/page_buffer_ram_wide_netlist.v \
  $(NETLIST_BUILD)/ram/hash_bank_ram_netlist.v
NETLIST_RAM_RTL := rtl/engine/page_buffer_ram.sv rtl/hash/hash_bank_ram.sv

netlist-ram-test: $(NETLIST_RAMS) tb/netlist/tb_block_ram.sv $(NETLIST_CELLS)
	iverilog -g2012 -I$(YOSYS_ECP5) -o $(NETLIST_BUILD)/ram/tb.vvp -s tb_block_ram \
	  tb/netlist/tb_block_ram.sv $(NETLIST_RAM_RTL) $(NETLIST_RAMS) $(NETLIST_CELLS)
	timeout 300 vvp -n $(NETLIST_BUILD)/ram/tb.vvp

# The check must catch a model that reads the upper half of a wide word from
# the lower row, and one that skips port B's output register.
NETLIST_RAM_FAULTS := wide outreg
NETLIST_RAM_FAULT_wide := s/out_b <= rows\[wide_read_row + 10'd1\];/out_b <= rows[wide_read_row];/
NETLIST_RAM_FAULT_outreg := s/wire \[17:0\] read_b = REGMODE_B == "OUTREG" ? held_b : out_b;/wire [17:0] read_b = out_b;/

netlist-ram-selftest: $(NETLIST_RAMS) tb/netlist/tb_block_ram.sv $(NETLIST_CELLS)
	@for fault in $(NETLIST_RAM_FAULTS); do \
	  case $$fault in wide) script="$(NETLIST_RAM_FAULT_wide)";; outreg) script='$(NETLIST_RAM_FAULT_outreg)';; esac; \
	  sed "$$script" tb/netlist/DP16KD.v > $(NETLIST_BUILD)/ram/DP16KD_$$fault.v; \
	  if cmp -s tb/netlist/DP16KD.v $(NETLIST_BUILD)/ram/DP16KD_$$fault.v; then \
	    echo "netlist-ram-selftest: FAIL: the $$fault fault was not planted"; exit 1; fi; \
	  iverilog -g2012 -I$(YOSYS_ECP5) -o $(NETLIST_BUILD)/ram/planted-$$fault.vvp -s tb_block_ram \
	    tb/netlist/tb_block_ram.sv $(NETLIST_RAM_RTL) $(NETLIST_RAMS) \
	    $(filter-out tb/netlist/DP16KD.v,$(NETLIST_CELLS)) $(NETLIST_BUILD)/ram/DP16KD_$$fault.v || exit 1; \
	  if timeout 300 vvp -n $(NETLIST_BUILD)/ram/planted-$$fault.vvp > $(NETLIST_BUILD)/ram/planted-$$fault.log 2>&1; then \
	    tail -n 2 $(NETLIST_BUILD)/ram/planted-$$fault.log; echo "netlist-ram-selftest: FAIL: the planted $$fault fault passed"; exit 1; \
	  else grep -m 2 "FAIL" $(NETLIST_BUILD)/ram/planted-$$fault.log; tail -n 3 $(NETLIST_BUILD)/ram/planted-$$fault.log; \
	    echo "netlist-ram-selftest: the planted $$fault fault was caught"; fi; done

# Two definitions of one cell would leave the choice to the simulator, so they stop the build.
$(NETLIST_BENCH): $(NETLIST_VERILOG) $(NETLIST_LIBRARY) $(SIM_TB_SOURCES) $(SIM_TB_HEADERS) $(MODEL_LIB) $(DECODER_LIB)
	@mkdir -p $(NETLIST_OBJ)
	@duplicates=$$(cat $(NETLIST_VERILOG) $(NETLIST_LIBRARY) $(NETLIST_GENERIC) $(YOSYS_ECP5)/cells_ff.vh $(YOSYS_ECP5)/cells_io.vh \
	  | sed -n -E 's/^[[:space:]]*module[[:space:]]+([^[:space:](;#]+).*/\1/p' | sort | uniq -d); \
	  if [ -n "$$duplicates" ]; then echo "netlist-smoke: FAIL: modules defined twice: $$duplicates"; exit 1; fi
	@grep -o -E "^[[:space:]]*[A-Z][A-Z0-9_]+ " $(NETLIST_VERILOG) | sort | uniq -c | sed 's/^/netlist-smoke: cells /'
	@echo "netlist-smoke: building the bench on the netlist"
	@date +%s > $(NETLIST_OBJ)/build.start
	verilator $(NETLIST_VERILATOR_FLAGS) -I$(YOSYS_ECP5) --Mdir $(NETLIST_OBJ) -o bench \
	  -CFLAGS "-O1 -std=c++17 -DNETLIST_BENCH -I$(abspath tb/top) -I$(abspath $(MODEL_INCLUDE)) -I$(abspath decoder/include)" \
	  -LDFLAGS "$(abspath $(MODEL_LIB)) $(abspath $(DECODER_LIB))" \
	  $(NETLIST_VERILOG) $(NETLIST_LIBRARY) -v $(NETLIST_GENERIC) $(abspath $(SIM_TB_SOURCES)) > $(NETLIST_OBJ)/build.log 2>&1 \
	  || { tail -n 40 $(NETLIST_OBJ)/build.log; exit 1; }
	@echo "netlist-smoke: bench built in $$(( $$(date +%s) - $$(cat $(NETLIST_OBJ)/build.start) )) s"

netlist-smoke: netlist-ram-test $(NETLIST_BENCH)
	@echo "netlist-smoke: scenario smoke started"
	@start=$$(date +%s); \
	  ( timeout $(NETLIST_TIMEOUT) $(NETLIST_BENCH) --scenario smoke --seed $(SEED); echo $$? > $(NETLIST_BUILD)/smoke.rc ) 2>&1 \
	  | tee $(NETLIST_BUILD)/smoke.log; \
	  echo "netlist-smoke: run took $$(( $$(date +%s) - $$start )) s"
	@test "$$(cat $(NETLIST_BUILD)/smoke.rc)" = 0 && grep -q "^[0-9]* passed, 0 failed$$" $(NETLIST_BUILD)/smoke.log \
	  || { echo "netlist-smoke: FAILED (log $(NETLIST_BUILD)/smoke.log)"; exit 1; }
	@echo "netlist-smoke: the smoke scenario passed on the synthesized netlist"

# The bench on the netlist must still reject a completion with one corrupted payload byte.
netlist-smoke-selftest: $(NETLIST_BENCH)
	@( timeout $(NETLIST_TIMEOUT) $(NETLIST_BENCH) --scenario smoke --seed $(SEED) --corrupt-completion; \
	  echo $$? > $(NETLIST_BUILD)/selftest.rc ) > $(NETLIST_BUILD)/selftest.log 2>&1
	@grep "FAIL" $(NETLIST_BUILD)/selftest.log | head -n 3; tail -n 1 $(NETLIST_BUILD)/selftest.log
	@if test "$$(cat $(NETLIST_BUILD)/selftest.rc)" != 0 && grep -q "differs from the model\|round trip failed" $(NETLIST_BUILD)/selftest.log; \
	then echo "netlist-smoke-selftest: the corrupted completion was rejected"; \
	else echo "netlist-smoke-selftest: FAIL: the corrupted completion was not caught"; exit 1; fi
