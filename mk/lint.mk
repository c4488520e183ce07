# Lint of the whole design

LINT_WAIVERS := -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD

lint:
	@echo "lint: verilator on $(words $(RTL_SOURCES)) sources"
	verilator --lint-only -Wall $(LINT_WAIVERS) --top-module reach_lzo_top \
	  $(RTL_SOURCES) $(SIM_PRIMITIVES)
	@echo "lint: clean"
