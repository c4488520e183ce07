# Link receiver, slot handshake and link supervisor

LINK_RX_BUILD := $(BUILD)/link_rx
LINK_RX_SOURCES := rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/gray_count_sync.sv rtl/link/rx_lane.sv rtl/link/rx_training.sv \
  rtl/link/rx_framer.sv rtl/link/link_rx.sv rtl/link/slot_sync.sv rtl/link/link_supervisor.sv \
  rtl/link/resync_snapshot.sv
LINK_RX_OOC_SOURCES := rtl/pkg/lzo_pkg.sv rtl/link/rx_lane.sv rtl/link/rx_training.sv \
  rtl/link/rx_framer.sv rtl/link/link_rx.sv
LINK_RX_TB := tb/link_rx/tb_link_rx.sv tb/link_rx/tb_link_rx.cpp
LINK_RX_LINT := -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM

.PHONY: link-rx-test link-rx-lint link-rx-xcheck link-rx-netlist-test link-rx-ooc unit-test

$(LINK_RX_BUILD)/sim/Vtb_link_rx: $(LINK_RX_SOURCES) $(LINK_RX_TB)
	@mkdir -p $(LINK_RX_BUILD)/sim
	verilator --cc --exe --build -j 4 -O2 $(LINK_RX_LINT) \
	  -CFLAGS "-O2 -std=c++17" --Mdir $(LINK_RX_BUILD)/sim --top-module tb_link_rx \
	  $(LINK_RX_SOURCES) $(LINK_RX_TB) > $(LINK_RX_BUILD)/sim/build.log
	@echo "link-rx-test: testbench built"

link-rx-lint:
	verilator --lint-only $(LINK_RX_LINT) --top-module rx_phy rtl/pkg/lzo_pkg.sv rtl/link/rx_phy.sv \
	  $(sort $(wildcard sim/ecp5/*.v))
	verilator --lint-only $(LINK_RX_LINT) --top-module link_rx $(LINK_RX_SOURCES)
	verilator --lint-only $(LINK_RX_LINT) --top-module slot_sync $(LINK_RX_SOURCES)
	verilator --lint-only $(LINK_RX_LINT) --top-module link_supervisor $(LINK_RX_SOURCES)
	@echo "link-rx-lint: clean"

$(LINK_RX_BUILD)/slot_sync/Vslot_sync: rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/link/slot_sync.sv \
  tb/link_rx/tb_slot_sync.cpp
	@mkdir -p $(@D)
	verilator --cc --exe --build -j 4 -O2 $(LINK_RX_LINT) -CFLAGS "-O2 -std=c++17" \
	  --Mdir $(@D) --top-module slot_sync $^ > $(@D)/build.log
	@echo "link-rx-test: slot handshake testbench built"

link-rx-test: link-rx-lint link-rx-xcheck $(LINK_RX_BUILD)/slot_sync/Vslot_sync $(LINK_RX_BUILD)/sim/Vtb_link_rx
	timeout 60 $(LINK_RX_BUILD)/slot_sync/Vslot_sync
	timeout 180 $(LINK_RX_BUILD)/sim/Vtb_link_rx

# no unknown control output after reset, in four-state simulation
link-rx-xcheck:
	@mkdir -p $(LINK_RX_BUILD)/iverilog
	iverilog -g2012 -o $(LINK_RX_BUILD)/iverilog/xcheck.vvp -s tb_link_rx_xcheck \
	  $(LINK_RX_SOURCES) tb/link_rx/tb_link_rx.sv tb/link_rx/tb_link_rx_xcheck.sv \
	  2> $(LINK_RX_BUILD)/iverilog/build.log || { cat $(LINK_RX_BUILD)/iverilog/build.log; exit 1; }
	timeout 120 vvp -n $(LINK_RX_BUILD)/iverilog/xcheck.vvp

# the same testbench on the receiver as Yosys synthesizes it
$(LINK_RX_BUILD)/netlist/link_rx.v: $(LINK_RX_OOC_SOURCES)
	@mkdir -p $(@D)
	yosys -q -l $(LINK_RX_BUILD)/netlist/synth.log \
	  -p "read_verilog -sv $(LINK_RX_OOC_SOURCES); synth -flatten -top link_rx; write_verilog -noattr $@"

$(LINK_RX_BUILD)/netlist/sim/Vtb_link_rx: $(LINK_RX_BUILD)/netlist/link_rx.v $(LINK_RX_SOURCES) $(LINK_RX_TB)
	verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-O2 -std=c++17" --Mdir $(LINK_RX_BUILD)/netlist/sim --top-module tb_link_rx \
	  rtl/pkg/lzo_pkg.sv $(filter-out $(LINK_RX_OOC_SOURCES),$(LINK_RX_SOURCES)) \
	  $(LINK_RX_BUILD)/netlist/link_rx.v $(LINK_RX_TB) > $(LINK_RX_BUILD)/netlist/build.log
	@echo "link-rx-netlist-test: netlist testbench built"

link-rx-netlist-test: $(LINK_RX_BUILD)/netlist/sim/Vtb_link_rx
	timeout 180 $<

# rx_phy holds only I/O primitives, so the unit is timed on its nibble interface
link-rx-ooc:
	flow/ooc.sh link_rx 166 $(LINK_RX_BUILD)/ooc $(LINK_RX_OOC_SOURCES)

unit-test: link-rx-test
