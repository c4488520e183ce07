# Synthesis, pin check, pack, place and route

SYNTH_DIR := $(BUILD)/synth
PNR_DIR = $(BUILD)/pnr-grade$(SPEED)-seed$(SEED)
NETLIST := $(SYNTH_DIR)/reach_lzo.json

.PHONY: synth pins pack-check pnr bitstream pins-selftest resets resets-selftest sync-sources sync-sources-selftest \
  crossings-selftest timing-selftest

$(NETLIST): $(RTL_SOURCES) flow/synth.sh
	flow/synth.sh $(SYNTH_DIR) $(RTL_SOURCES)

synth: $(NETLIST)

pins: $(NETLIST)
	python3 flow/check_pins.py $(LPF) $(NETLIST)

# a wrong pin must be caught
pins-selftest: $(NETLIST)
	@mkdir -p $(BUILD)/pins
	sed 's/SITE "C18"/SITE "E16"/' $(LPF) > $(BUILD)/pins/moved.lpf
	@if python3 flow/check_pins.py $(BUILD)/pins/moved.lpf $(NETLIST) > $(BUILD)/pins/moved.txt; then \
	  echo "pins-selftest: FAIL: an LVDS output moved to a C pin was accepted"; exit 1; \
	else echo "pins-selftest: a misplaced LVDS output is rejected"; fi

# domain resets stay on their global networks
resets: $(NETLIST)
	python3 flow/check_resets.py $(NETLIST)

# a register left out of its reset branch must be caught
resets-selftest:
	@mkdir -p $(BUILD)/resets
	yosys -q -p "read_verilog -sv tests/cases/flow/reset_as_enable.sv; synth_ecp5 -top reset_as_enable; \
	  write_json $(BUILD)/resets/reset_as_enable.json"
	@if python3 flow/check_resets.py $(BUILD)/resets/reset_as_enable.json core_reset > $(BUILD)/resets/selftest.txt; then \
	  echo "resets-selftest: FAIL: a flop enabled by core_reset was accepted"; exit 1; \
	else echo "resets-selftest: a flop enabled by core_reset is rejected"; fi

# synchronizers take flops, pins or a PLL lock, and crossing counters take
# flops cleared with them
sync-sources: $(NETLIST)
	python3 flow/check_sync_sources.py $(NETLIST)

# a state decode into a synchronizer and an event on another reset into a
# counter must be caught, and their registered versions accepted
SYNC_CASE_SOURCES := rtl/common/sync_bit.sv rtl/common/gray_count_sync.sv rtl/common/event_count_sync.sv \
  tests/cases/flow/sync_sources.sv

sync-sources-selftest:
	@mkdir -p $(BUILD)/sync-sources
	@rm -f $(BUILD)/sync-sources/none.json
	yosys -q -p "read_verilog -sv $(SYNC_CASE_SOURCES); synth_ecp5 -top sync_sources; \
	  write_json $(BUILD)/sync-sources/registered.json"
	yosys -q -p "read_verilog -sv $(SYNC_CASE_SOURCES); chparam -set DECODED_LEVEL 1 sync_sources; \
	  synth_ecp5 -top sync_sources; write_json $(BUILD)/sync-sources/decoded.json"
	yosys -q -p "read_verilog -sv $(SYNC_CASE_SOURCES); chparam -set EVENT_ON_OTHER_RESET 1 sync_sources; \
	  synth_ecp5 -top sync_sources; write_json $(BUILD)/sync-sources/other_reset.json"
	@python3 flow/check_sync_sources.py $(BUILD)/sync-sources/registered.json > $(BUILD)/sync-sources/registered.txt || \
	  { cat $(BUILD)/sync-sources/registered.txt; echo "sync-sources-selftest: FAIL: a registered level and event were rejected"; exit 1; }
	@echo "sync-sources-selftest: a registered level and an event registered on the counter's reset are accepted"
	@if python3 flow/check_sync_sources.py $(BUILD)/sync-sources/decoded.json > $(BUILD)/sync-sources/decoded.txt || \
	  ! grep -q "first synchronizer flop .* has DI from LUT4 .*logic and not a flop" $(BUILD)/sync-sources/decoded.txt; then \
	  cat $(BUILD)/sync-sources/decoded.txt; echo "sync-sources-selftest: FAIL: a state decode into sync_bit was accepted"; exit 1; \
	else echo "sync-sources-selftest: a state decode into sync_bit is rejected"; fi
	@if python3 flow/check_sync_sources.py $(BUILD)/sync-sources/other_reset.json > $(BUILD)/sync-sources/other_reset.txt || \
	  ! grep -q "counter .* on count_reset takes source flop .* on another reset, source_reset" \
	  $(BUILD)/sync-sources/other_reset.txt; then \
	  cat $(BUILD)/sync-sources/other_reset.txt; echo "sync-sources-selftest: FAIL: a counter fed from another reset was accepted"; exit 1; \
	else echo "sync-sources-selftest: a counter fed from a flop on another reset is rejected"; fi
	@if python3 flow/check_sync_sources.py $(BUILD)/sync-sources/none.json > $(BUILD)/sync-sources/none.txt; then \
	  echo "sync-sources-selftest: FAIL: a missing netlist was accepted"; exit 1; \
	else echo "sync-sources-selftest: a missing netlist is refused"; fi

# an unlisted crossing and a crossing over its bound must be caught
crossings-selftest:
	@mkdir -p $(BUILD)/crossings
	@python3 flow/check_crossings.py doc/clock_reset_plan.rst tests/cases/flow/routed_met.txt > $(BUILD)/crossings/listed.txt || \
	  { cat $(BUILD)/crossings/listed.txt; echo "crossings-selftest: FAIL: the listed crossings were rejected"; exit 1; }
	@echo "crossings-selftest: a log with every crossing listed is accepted"
	@if python3 flow/check_crossings.py doc/clock_reset_plan.rst tests/cases/flow/crossings_unlisted.txt \
	  > $(BUILD)/crossings/unlisted.txt || ! grep -q "capture cell the crossing table lacks" $(BUILD)/crossings/unlisted.txt; then \
	  echo "crossings-selftest: FAIL: a write pointer taken into tx_clk without its synchronizer was accepted"; exit 1; \
	else echo "crossings-selftest: an unlisted capture cell is rejected"; fi
	@if python3 flow/check_crossings.py doc/clock_reset_plan.rst tests/cases/flow/crossings_late.txt > $(BUILD)/crossings/late.txt; then \
	  echo "crossings-selftest: FAIL: an 8.70 ns crossing into core_clk from rx_clk was accepted"; exit 1; \
	else echo "crossings-selftest: a crossing over its bound is rejected"; fi

# a hold violation and a log cut before the final timing report must be caught
timing-selftest:
	@mkdir -p $(BUILD)/timing
	@python3 flow/check_timing.py tests/cases/flow/timing_met.json tests/cases/flow/routed_met.txt > $(BUILD)/timing/met.txt || \
	  { cat $(BUILD)/timing/met.txt; echo "timing-selftest: FAIL: a routed log that meets timing was rejected"; exit 1; }
	@echo "timing-selftest: a routed log that meets every clock and hold is accepted"
	@if python3 flow/check_timing.py tests/cases/flow/timing_met.json tests/cases/flow/routed_hold.txt \
	  > $(BUILD)/timing/hold.txt || ! grep -q "hold violations after routing" $(BUILD)/timing/hold.txt; then \
	  echo "timing-selftest: FAIL: two hold violations were accepted"; exit 1; \
	else grep "worst hold slack" $(BUILD)/timing/hold.txt; echo "timing-selftest: a hold violation is rejected"; fi
	@sed '/^Info: Critical path report/,$$d' tests/cases/flow/routed_met.txt > $(BUILD)/timing/cut.log
	@if python3 flow/check_timing.py tests/cases/flow/timing_met.json $(BUILD)/timing/cut.log \
	  > $(BUILD)/timing/cut.txt || ! grep -q "final timing report has no" $(BUILD)/timing/cut.txt; then \
	  echo "timing-selftest: FAIL: a log cut before the final timing report was accepted"; exit 1; \
	else echo "timing-selftest: a log cut before the final timing report is rejected"; fi
	@if flow/pnr.sh $(BUILD)/timing/none.json $(LPF) $(BUILD)/timing/pnr --timing-allow-fail > $(BUILD)/timing/option.txt; then \
	  echo "timing-selftest: FAIL: --timing-allow-fail was passed to nextpnr"; exit 1; \
	else echo "timing-selftest: --timing-allow-fail is refused"; fi
	@if env SPEED\=6 flow/pnr.sh $(BUILD)/timing/none.json $(LPF) $(BUILD)/timing/pnr > $(BUILD)/timing/grade.txt; then \
	  echo "timing-selftest: FAIL: speed grade 6 was passed to nextpnr"; exit 1; \
	else grep "speed grade 6" $(BUILD)/timing/grade.txt; echo "timing-selftest: a grade other than 8 and 7 is refused"; fi

# The pinout must stay that of release 1.0, and a moved pin or a changed
# standard must be caught.
PINOUT_REFERENCE := tests/cases/pinout-release-1.0.tsv

.PHONY: pinout-check pinout-selftest
pinout-check:
	python3 flow/check_pinout.py $(LPF) $(PINOUT_REFERENCE)

pinout-selftest: pinout-check
	@mkdir -p $(BUILD)/pinout
	sed 's/SITE "A4";/SITE "A5";/' $(LPF) > $(BUILD)/pinout/moved.lpf
	@if python3 flow/check_pinout.py $(BUILD)/pinout/moved.lpf $(PINOUT_REFERENCE); then \
	  echo "pinout-selftest: FAIL: a moved pin passed"; exit 1; fi
	sed '0,/IO_TYPE=LVDS;/s//IO_TYPE=SUBLVDS;/' $(LPF) > $(BUILD)/pinout/standard.lpf
	@if python3 flow/check_pinout.py $(BUILD)/pinout/standard.lpf $(PINOUT_REFERENCE); then \
	  echo "pinout-selftest: FAIL: a changed I/O standard passed"; exit 1; fi
	@echo "pinout-selftest: both planted faults rejected"

pack-check: $(NETLIST) pins pins-selftest
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA381 --speed $(SPEED) --json $(NETLIST) --lpf $(LPF) \
	  --pack-only --log $(BUILD)/pack/pack.log --quiet
	@grep -E "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|TRELLIS_IO|DCCA):" $(BUILD)/pack/pack.log \
	  > $(BUILD)/pack/utilisation.txt || { echo "pack-check: FAIL: no utilisation in the pack log"; exit 1; }
	@sed 's/^Info:\s*/pack-check: /' $(BUILD)/pack/utilisation.txt
	@echo "pack-check: packed for LFE5U-85F CABGA381 grade $(SPEED)"

pnr: $(NETLIST)
	flow/pnr.sh $(NETLIST) $(LPF) $(PNR_DIR)
	python3 flow/check_pins.py $(LPF) $(NETLIST) $(PNR_DIR)/reach_lzo.config
	python3 flow/check_crossings.py doc/clock_reset_plan.rst $(PNR_DIR)/pnr.log
	python3 flow/check_timing.py $(PNR_DIR)/report.json $(PNR_DIR)/pnr.log

# packs the routed configuration of make pnr for the same SEED and SPEED
bitstream:
	@test -s $(PNR_DIR)/reach_lzo.config || { echo "bitstream: FAIL: no routed configuration in $(PNR_DIR), run make pnr first"; exit 1; }
	ecppack --input $(PNR_DIR)/reach_lzo.config --bit $(PNR_DIR)/reach_lzo.bit
	@echo "bitstream: $(PNR_DIR)/reach_lzo.bit"

# I/O cell figures of grades 8 and 7 behind the link and SPI budgets
IO_TIMING := $(firstword $(wildcard $(TRELLIS_DB)/ECP5/timing /usr/local/share/trellis/database/ECP5/timing \
  /usr/share/trellis/database/ECP5/timing))

.PHONY: io-delays io-delays-selftest
io-delays:
	python3 flow/io_cell_delays.py

# a missing database, cell or entry must be caught
io-delays-selftest:
	@test -n "$(IO_TIMING)" || { echo "io-delays-selftest: FAIL: no Trellis timing database"; exit 1; }
	@mkdir -p $(BUILD)/io-delays
	@if python3 flow/io_cell_delays.py --database $(BUILD)/io-delays/none > $(BUILD)/io-delays/none.txt 2>&1; then \
	  echo "io-delays-selftest: FAIL: a missing database was accepted"; exit 1; fi
	@tail -1 $(BUILD)/io-delays/none.txt
	sed 's/"IOLOGIC:MODE=IDDRX2F"/"IOLOGIC:MODE=IDDRX4F"/' flow/io_cell_delays.py > $(BUILD)/io-delays/wrong_cell.py
	@if python3 $(BUILD)/io-delays/wrong_cell.py > $(BUILD)/io-delays/wrong_cell.txt 2>&1 || \
	  ! grep -q "no cell IOLOGIC:MODE=IDDRX4F" $(BUILD)/io-delays/wrong_cell.txt; then \
	  echo "io-delays-selftest: FAIL: a cell missing from the database was accepted"; exit 1; fi
	@tail -1 $(BUILD)/io-delays/wrong_cell.txt
	@mkdir -p $(BUILD)/io-delays/cut/ECP5/timing/speed_8 $(BUILD)/io-delays/cut/ECP5/timing/speed_7
	cp $(IO_TIMING)/speed_8/cells.json $(BUILD)/io-delays/cut/ECP5/timing/speed_8/cells.json
	python3 -c "import json, sys; cells = json.load(open(sys.argv[1])); \
	  cells['IOLOGIC:MODE=IDDRX2F'] = [entry for entry in cells['IOLOGIC:MODE=IDDRX2F'] if entry.get('pin') != 'DI']; \
	  json.dump(cells, open(sys.argv[2], 'w'))" \
	  $(IO_TIMING)/speed_7/cells.json $(BUILD)/io-delays/cut/ECP5/timing/speed_7/cells.json
	@if python3 flow/io_cell_delays.py --database $(BUILD)/io-delays/cut > $(BUILD)/io-delays/cut.txt 2>&1 || \
	  ! grep -q "grade 7: no setup entry ECLK to DI" $(BUILD)/io-delays/cut.txt; then \
	  echo "io-delays-selftest: FAIL: a grade-7 database without the IDDRX2F data setup was accepted"; exit 1; fi
	@tail -1 $(BUILD)/io-delays/cut.txt
	@mkdir -p $(BUILD)/io-delays/slow/ECP5/timing/speed_8 $(BUILD)/io-delays/slow/ECP5/timing/speed_7
	cp $(IO_TIMING)/speed_8/cells.json $(BUILD)/io-delays/slow/ECP5/timing/speed_8/cells.json
	python3 -c "import json, sys; cells = json.load(open(sys.argv[1])); \
	  [entry.update(setup=[1000, 1000, 1000]) for entry in cells['IOLOGIC:MODE=IDDRX2F'] if entry.get('pin') == 'DI']; \
	  json.dump(cells, open(sys.argv[2], 'w'))" \
	  $(IO_TIMING)/speed_7/cells.json $(BUILD)/io-delays/slow/ECP5/timing/speed_7/cells.json
	@if python3 flow/io_cell_delays.py --database $(BUILD)/io-delays/slow > $(BUILD)/io-delays/slow.txt 2>&1 || \
	  ! grep -q "below the 16 taps training accepts" $(BUILD)/io-delays/slow.txt; then \
	  echo "io-delays-selftest: FAIL: a grade-7 IDDRX2F data setup of 1000 ps was accepted"; exit 1; fi
	@grep "grade 7 receive: window" $(BUILD)/io-delays/slow.txt
	@tail -1 $(BUILD)/io-delays/slow.txt
	@echo "io-delays-selftest: a missing database, cell and entry and a slow capture cell are each rejected"

# Place without routing and rank the estimated worst paths, for a quick look
# at a floorplan or a change before the hours that routing takes
PLACED_DIR = $(BUILD)/placed-grade$(SPEED)-seed$(SEED)

.PHONY: placed-paths placed-paths-selftest
placed-paths: $(NETLIST)
	flow/pnr.sh $(NETLIST) $(LPF) $(PLACED_DIR) --no-route --write $(PLACED_DIR)/placed.json
	python3 flow/placed_paths.py $(PLACED_DIR)/placed.json $(SPEED) > $(PLACED_DIR)/paths.txt
	@grep "Max frequency" $(PLACED_DIR)/pnr.log
	@grep -E "^ *[0-9.]+ ns" $(PLACED_DIR)/paths.txt | head -12

# Route a few router2 iterations and map the overuse by unit, net group and
# place, to compare netlists before the hours a full route takes
HEAT_DIR = $(BUILD)/congestion-grade$(SPEED)-seed$(SEED)
HEAT_ITERATIONS ?= 5

.PHONY: congestion-map congestion-map-selftest
congestion-map: $(NETLIST)
	flow/congestion_run.sh $(NETLIST) $(LPF) $(HEAT_DIR) $(HEAT_ITERATIONS)
	python3 flow/congestion_map.py $(HEAT_DIR)/heat $(HEAT_ITERATIONS) 40 | tee $(HEAT_DIR)/map.txt

# a missing map and an unparsed value must be refused
congestion-map-selftest:
	@mkdir -p $(BUILD)/congestion-selftest
	@printf '0,1,\n2,3,\n' > $(BUILD)/congestion-selftest/heat_congestion_by_coordinate_1.csv
	@printf 'a.b,4\n' > $(BUILD)/congestion-selftest/heat_congestion_by_net_1.csv
	@python3 flow/congestion_map.py $(BUILD)/congestion-selftest/heat 1 > $(BUILD)/congestion-selftest/good.txt || \
	  { echo "congestion-map-selftest: FAIL: a well-formed map was refused"; exit 1; }
	@if python3 flow/congestion_map.py $(BUILD)/congestion-selftest/heat 2 > $(BUILD)/congestion-selftest/missing.txt 2>&1; then \
	  echo "congestion-map-selftest: FAIL: a missing map was accepted"; exit 1; fi
	@tail -1 $(BUILD)/congestion-selftest/missing.txt
	@printf '0,x,\n' > $(BUILD)/congestion-selftest/heat_congestion_by_coordinate_1.csv
	@if python3 flow/congestion_map.py $(BUILD)/congestion-selftest/heat 1 > $(BUILD)/congestion-selftest/bad.txt 2>&1; then \
	  echo "congestion-map-selftest: FAIL: an unparsed value was accepted"; exit 1; fi
	@tail -1 $(BUILD)/congestion-selftest/bad.txt
	@echo "congestion-map-selftest: a missing map and an unparsed value are refused"

# a netlist without placement must be refused
placed-paths-selftest: $(NETLIST)
	@if python3 flow/placed_paths.py $(NETLIST) $(SPEED) > $(BUILD)/placed-paths-selftest.txt 2>&1; then \
	  echo "placed-paths-selftest: FAIL: a netlist without placement was timed"; exit 1; fi
	@tail -1 $(BUILD)/placed-paths-selftest.txt
	@echo "placed-paths-selftest: a netlist without placement is refused"
