# Completion queue, resync snapshot and link transmitter

LINK_TX_BUILD := $(BUILD)/link_tx
LINK_TX_SOURCES := rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/link/completion_queue.sv \
  rtl/link/resync_snapshot.sv rtl/link/snapshot_slice.sv rtl/link/tx_gearbox.sv rtl/link/link_tx.sv rtl/link/tx_phy.sv
LINK_TX_SIM_SOURCES := $(filter-out rtl/link/tx_phy.sv,$(LINK_TX_SOURCES))
LINK_TX_TB := tb/link_tx/tb_link_tx.sv tb/link_tx/tb_link_tx.cpp
LINK_TX_SEED ?= 1

.PHONY: link-tx-test link-tx-phy-check link-tx-ooc unit-test

$(LINK_TX_BUILD)/Vtb_link_tx: $(LINK_TX_SIM_SOURCES) $(LINK_TX_TB)
	@mkdir -p $(LINK_TX_BUILD)
	verilator --cc --exe --build -j 0 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  --top-module tb_link_tx -Mdir $(LINK_TX_BUILD)/obj -o ../Vtb_link_tx $(LINK_TX_SIM_SOURCES) $(LINK_TX_TB)

# the I/O cells run on the ECP5 models and are checked in the netlist
LINK_TX_PHY_MODELS := sim/ecp5/ODDRX2F.v sim/ecp5/CLKDIVF.v sim/ecp5/ECLKSYNCB.v

$(LINK_TX_BUILD)/Vtx_phy: rtl/link/tx_phy.sv $(LINK_TX_PHY_MODELS) tb/link_tx/tb_tx_phy.cpp
	@mkdir -p $(LINK_TX_BUILD)
	verilator --cc --exe --build -j 0 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  --top-module tx_phy -Mdir $(LINK_TX_BUILD)/phy-obj -o ../Vtx_phy rtl/pkg/lzo_pkg.sv rtl/link/tx_phy.sv \
	  $(LINK_TX_PHY_MODELS) tb/link_tx/tb_tx_phy.cpp

link-tx-phy-check: $(LINK_TX_BUILD)/Vtx_phy rtl/link/tx_phy.sv tb/link_tx/check_tx_phy.py
	$(LINK_TX_BUILD)/Vtx_phy
	@mkdir -p $(LINK_TX_BUILD)/phy
	yosys -q -l $(LINK_TX_BUILD)/phy/synth.log -p "read_verilog -sv rtl/pkg/lzo_pkg.sv rtl/link/tx_phy.sv; \
	  synth_ecp5 -top tx_phy -json $(LINK_TX_BUILD)/phy/tx_phy.json"
	python3 tb/link_tx/check_tx_phy.py $(LINK_TX_BUILD)/phy/tx_phy.json

link-tx-test: $(LINK_TX_BUILD)/Vtb_link_tx link-tx-phy-check
	$(LINK_TX_BUILD)/Vtb_link_tx +seed=$(LINK_TX_SEED)

unit-test: link-tx-test

# The transmitter at the tightened transmit clock, the queue at the core
# side's figure (both of its clocks are held to it) and the snapshot and one
# of its slices at the transmit figure
link-tx-ooc:
	@status=0; \
	flow/ooc.sh link_tx 166 $(LINK_TX_BUILD)/ooc $(LINK_TX_SOURCES) || status=1; \
	flow/ooc.sh completion_queue 100 $(LINK_TX_BUILD)/ooc-queue $(LINK_TX_SOURCES) || status=1; \
	flow/ooc.sh resync_snapshot 166 $(LINK_TX_BUILD)/ooc-snapshot $(LINK_TX_SOURCES) || status=1; \
	flow/ooc.sh snapshot_slice 166 $(LINK_TX_BUILD)/ooc-slice $(LINK_TX_SOURCES) || status=1; \
	exit $$status

# The bench must catch a page posted twice. The fault is an output unit that
# holds its post high until the taken pulse lands, as a held valid would.
.PHONY: link-tx-selftest

link-tx-selftest: $(LINK_TX_BUILD)/Vtb_link_tx
	@( timeout 600 $(LINK_TX_BUILD)/Vtb_link_tx +seed=$(LINK_TX_SEED) +held_valid; \
	  echo $$? > $(LINK_TX_BUILD)/selftest.rc ) > $(LINK_TX_BUILD)/selftest.log 2>&1
	@grep -m 3 "error:" $(LINK_TX_BUILD)/selftest.log
	@if test "$$(cat $(LINK_TX_BUILD)/selftest.rc)" != 0 \
	  && grep -q "FAIL: one engine posting back to back" $(LINK_TX_BUILD)/selftest.log \
	  && grep -q "FAIL: eight engines posting in one cycle" $(LINK_TX_BUILD)/selftest.log; \
	then echo "link-tx-selftest: both completion queue tests reject a post held until taken"; \
	else echo "link-tx-selftest: FAIL: a post held until taken was not caught (log $(LINK_TX_BUILD)/selftest.log)"; exit 1; fi

# The transmitter selects the output buffers' words in two LUT levels, the
# far engines' words crossing most of the device in that cycle. The check
# counts the levels in the unit's netlist, and its self-test plants a copy
# without the kept pair terms, which ABC maps three levels deep.
LINK_TX_LEVEL_SOURCES := rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/link/tx_gearbox.sv
LINK_TX_LEVELS := $(LINK_TX_BUILD)/levels

.PHONY: tx-read-levels tx-read-levels-selftest

tx-read-levels: $(LINK_TX_LEVEL_SOURCES) rtl/link/link_tx.sv flow/lut_levels.py
	@mkdir -p $(LINK_TX_LEVELS)
	yosys -q -l $(LINK_TX_LEVELS)/synth.log -p "read_verilog -sv $(LINK_TX_LEVEL_SOURCES) rtl/link/link_tx.sv; \
	  synth_ecp5 -top link_tx -nowidelut -json $(LINK_TX_LEVELS)/link_tx.json"
	python3 flow/lut_levels.py $(LINK_TX_LEVELS)/link_tx.json link_tx output_read_data 2

tx-read-levels-selftest: $(LINK_TX_LEVEL_SOURCES) rtl/link/link_tx.sv flow/lut_levels.py
	@mkdir -p $(LINK_TX_LEVELS)/planted
	sed 's/(\* keep \*) logic \[lzo_pkg::STREAMS\/2-1:0\]/logic [lzo_pkg::STREAMS\/2-1:0]/' rtl/link/link_tx.sv \
	  > $(LINK_TX_LEVELS)/planted/link_tx.sv
	@if cmp -s rtl/link/link_tx.sv $(LINK_TX_LEVELS)/planted/link_tx.sv; then \
	  echo "tx-read-levels-selftest: FAIL: the kept pair terms were not found to plant the fault"; exit 1; fi
	yosys -q -l $(LINK_TX_LEVELS)/planted/synth.log -p "read_verilog -sv $(LINK_TX_LEVEL_SOURCES) \
	  $(LINK_TX_LEVELS)/planted/link_tx.sv; synth_ecp5 -top link_tx -nowidelut -json $(LINK_TX_LEVELS)/planted/link_tx.json"
	@if python3 flow/lut_levels.py $(LINK_TX_LEVELS)/planted/link_tx.json link_tx output_read_data 2 \
	  > $(LINK_TX_LEVELS)/planted/levels.txt 2>&1; then \
	  cat $(LINK_TX_LEVELS)/planted/levels.txt; \
	  echo "tx-read-levels-selftest: FAIL: the select without kept terms passed"; exit 1; fi
	@cat $(LINK_TX_LEVELS)/planted/levels.txt
	@grep -q "FAIL: output_read_data lies 3 LUT levels" $(LINK_TX_LEVELS)/planted/levels.txt \
	  || { echo "tx-read-levels-selftest: FAIL: the planted select failed for another reason"; exit 1; }
	@echo "tx-read-levels-selftest: the select without kept terms is rejected"
