# Planted-fault runs and the constraint check

MUTATION_TABLE := tests/mutation/faults.tsv
MUTATION_CHECKS := $(sort $(shell awk -F'\t' 'NR > 1 && $$8 != "equivalent" {print $$7}' $(MUTATION_TABLE) 2>/dev/null))
FLOW_SETTINGS := Makefile $(sort $(wildcard mk/*.mk)) $(sort $(wildcard flow/*.sh)) flow/check_timing.py
MUTATION_SEED ?= 1
MUTATION_COUNT ?= 1
MUTATION_FILES ?= rtl/engine/page_engine.sv

.PHONY: constraints-check mutation-test mutation-check mutation-draw

constraints-check:
	python3 flow/check_constraints.py lpf $(LPF) doc/specification.rst doc/clock_reset_plan.rst doc/pin_plan.rst
	python3 flow/check_constraints.py flow doc/specification.rst doc/clock_reset_plan.rst $(FLOW_SETTINGS)

# The pin plan check must reject a wrong complement pin and a wrong bank count.
.PHONY: pin-plan-selftest
pin-plan-selftest:
	@mkdir -p $(BUILD)/pins
	sed '0,/     - B4$$/s//     - B5/' doc/pin_plan.rst > $(BUILD)/pins/complement.rst
	@if python3 flow/check_constraints.py lpf $(LPF) doc/specification.rst doc/clock_reset_plan.rst $(BUILD)/pins/complement.rst \
	  > $(BUILD)/pins/complement.txt; then echo "pin-plan-selftest: FAIL: a wrong complement passed"; exit 1; fi
	@grep "has complement" $(BUILD)/pins/complement.txt
	awk '/^   \* - 2$$/ {bank = 1} bank && /^     - 9$$/ {$$0 = "     - 8"; bank = 0} {print}' doc/pin_plan.rst > $(BUILD)/pins/count.rst
	@if python3 flow/check_constraints.py lpf $(LPF) doc/specification.rst doc/clock_reset_plan.rst $(BUILD)/pins/count.rst \
	  > $(BUILD)/pins/count.txt; then echo "pin-plan-selftest: FAIL: a wrong bank count passed"; exit 1; fi
	@grep "the bank table has" $(BUILD)/pins/count.txt
	@echo "pin-plan-selftest: both planted faults rejected"

mutation-check:
	python3 flow/mutate.py --table $(MUTATION_TABLE) check

# The table's own checks run first on the unplanted tree, so a fault is only
# counted as caught by a check that passes without it. Each row then runs in
# its own copy under $(BUILD)/mutation, three at a time.
mutation-test: mutation-check $(MUTATION_CHECKS)
	python3 flow/mutate.py --table $(MUTATION_TABLE) run --build $(BUILD) --checks-passed --parallel 3 --jobs 4

mutation-draw:
	python3 flow/mutate.py --table $(MUTATION_TABLE) draw --seed $(MUTATION_SEED) \
	  --count $(MUTATION_COUNT) --files $(MUTATION_FILES)
