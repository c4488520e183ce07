# Registers, SPI port, counters and reset supervisor

CONTROL_BUILD := $(BUILD)/control
CONTROL_SOURCES := rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/gray_count_sync.sv rtl/common/event_step_sync.sv rtl/common/word_sync.sv \
  rtl/control/spi_target.sv rtl/control/reset_supervisor.sv rtl/control/control.sv
CONTROL_SEED ?= 1

.PHONY: control-test control-ooc unit-test

$(CONTROL_BUILD)/Vcontrol: $(CONTROL_SOURCES) tb/control/tb_control.cpp
	@mkdir -p $(CONTROL_BUILD)
	verilator --cc --exe --build -j 0 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
	  --top-module control -Mdir $(CONTROL_BUILD)/obj -o ../Vcontrol $(CONTROL_SOURCES) tb/control/tb_control.cpp

control-test: $(CONTROL_BUILD)/Vcontrol
	$(CONTROL_BUILD)/Vcontrol +seed=$(CONTROL_SEED)

unit-test: control-test

control-ooc:
	flow/ooc.sh control 33 $(CONTROL_BUILD)/ooc $(CONTROL_SOURCES)
