# Bit-exact model, corpus generator and model report

BUILD ?= build

MODEL_DIR := $(BUILD)/model
MODEL_INCLUDE := model/include
MODEL_LIB := $(MODEL_DIR)/libreach_lzo_model.a
MODEL_CLI := $(MODEL_DIR)/lzo_model
CORPUS_GEN := $(MODEL_DIR)/corpus_gen
MODEL_TESTS := $(MODEL_DIR)/model_tests
CROSSBAR_TESTS := $(MODEL_DIR)/crossbar_tests

MODEL_CXX ?= g++
MODEL_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -I$(MODEL_INCLUDE)
MODEL_HEADERS := $(wildcard model/include/reach_lzo/*.hpp model/src/*.hpp)
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_DIR)/obj/%.o,$(wildcard model/src/*.cpp))

.PHONY: model-lib model-tools model-test model-report model-cases model-cycle-compare model-crossbar-test \
  model-cycles-eight

# library
$(MODEL_DIR)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

model-lib: $(MODEL_LIB)

# tools and tests
$(MODEL_CLI): model/tools/lzo_model.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

$(CORPUS_GEN): model/tools/corpus_gen.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

$(MODEL_TESTS): model/tests/model_tests.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -llzo2 -o $@

$(CROSSBAR_TESTS): model/tests/crossbar_tests.cpp $(MODEL_LIB) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

model-tools: $(MODEL_CLI) $(CORPUS_GEN)

# committed test inputs
MODEL_CASES := boundary zero text pointer random hammer
MODEL_CASE_SEED := 1

define model_case_commands
	$(CORPUS_GEN) --seed $(MODEL_CASE_SEED) --boundary $(1)/boundary.bin
	$(CORPUS_GEN) --seed $(MODEL_CASE_SEED) --class zero --count 4 $(1)/zero.bin
	$(CORPUS_GEN) --seed $(MODEL_CASE_SEED) --class text --count 4 $(1)/text.bin
	$(CORPUS_GEN) --seed $(MODEL_CASE_SEED) --class pointer --count 4 $(1)/pointer.bin
	$(CORPUS_GEN) --seed $(MODEL_CASE_SEED) --class random --count 4 $(1)/random.bin
	$(CORPUS_GEN) --seed $(MODEL_CASE_SEED) --mix hammer --count 8 $(1)/hammer.bin
endef

model-cases: $(CORPUS_GEN)
	$(call model_case_commands,tests/cases)

model-test: $(MODEL_TESTS) $(CROSSBAR_TESTS) $(CORPUS_GEN) $(MODEL_CLI)
	@echo "model-test: regenerating the committed cases"
	@rm -rf $(MODEL_DIR)/cases && mkdir -p $(MODEL_DIR)/cases
	$(call model_case_commands,$(MODEL_DIR)/cases)
	@for name in $(MODEL_CASES); do \
	  sed 1d tests/cases/$$name.classes > $(MODEL_DIR)/cases/$$name.committed; \
	  sed 1d $(MODEL_DIR)/cases/$$name.classes > $(MODEL_DIR)/cases/$$name.fresh; \
	  cmp tests/cases/$$name.bin $(MODEL_DIR)/cases/$$name.bin && \
	  cmp $(MODEL_DIR)/cases/$$name.committed $(MODEL_DIR)/cases/$$name.fresh || \
	  { echo "model-test: FAIL tests/cases/$$name differs from the generator"; exit 1; }; \
	done
	@echo "model-test: committed cases match the generator"
	@echo "model-test: checking the command-line tool"
	$(MODEL_CLI) compress --page 0 tests/cases/zero.bin $(MODEL_DIR)/cases/zero0.lzo
	$(MODEL_CLI) completion --id 1 --threshold 3584 --page 0 tests/cases/random.bin $(MODEL_DIR)/cases/random0.done
	@test $$(stat -c %s $(MODEL_DIR)/cases/random0.done) -eq 4112 || \
	  { echo "model-test: FAIL raw completion is not 16 + 4096 bytes"; exit 1; }
	$(MODEL_TESTS) tests/cases
	$(CROSSBAR_TESTS)

model-crossbar-test: $(CROSSBAR_TESTS)
	$(CROSSBAR_TESTS)

# model report, outside CI
MODEL_REPORT_DIR := $(MODEL_DIR)/report
MODEL_REPORT_PAGES := 10000

model-report: $(MODEL_CLI) $(CORPUS_GEN)
	@mkdir -p $(MODEL_REPORT_DIR)
	$(CORPUS_GEN) --seed 1 --mix fullrate --count $(MODEL_REPORT_PAGES) $(MODEL_REPORT_DIR)/fullrate.bin
	$(CORPUS_GEN) --seed 1 --boundary $(MODEL_REPORT_DIR)/boundary.bin
	$(MODEL_CLI) report --threshold 3584 --threshold 4096 \
	  --grant 1.00 --grant 0.91 --grant 0.86 --decision 6 --decision 8 --seed 1 \
	  --revision "$$(if git status --porcelain -- model mk/model.mk | grep -q .; then echo uncommitted working tree; else git rev-parse HEAD; fi)" \
	  $(MODEL_REPORT_DIR)/fullrate.bin $(MODEL_REPORT_DIR)/boundary.bin > $(MODEL_REPORT_DIR)/model-report.md
	cp $(MODEL_REPORT_DIR)/model-report.md runs/model-report.md
	@echo "model-report: wrote runs/model-report.md"

# engine cycles against the estimate, outside CI
CYCLE_COMPARE_DIR := $(MODEL_DIR)/cycle-compare
CYCLE_COMPARE_SEED := 7
CYCLE_COMPARE_LIMIT := 2

model-cycle-compare: $(ENGINE_TB) $(MODEL_CLI) $(CORPUS_GEN)
	@mkdir -p $(CYCLE_COMPARE_DIR)
	@echo "model-cycle-compare: running the engine bench, seed $(CYCLE_COMPARE_SEED), long run"
	$(ENGINE_TB) --seed $(CYCLE_COMPARE_SEED) --long --profile $(CYCLE_COMPARE_DIR)/engine.tsv \
	  > $(CYCLE_COMPARE_DIR)/engine.log || { tail -5 $(CYCLE_COMPARE_DIR)/engine.log; exit 1; }
	@tail -1 $(CYCLE_COMPARE_DIR)/engine.log
	@set -e; for class in text pointer zero random; do \
	  echo "model-cycle-compare: estimating $$class pages"; \
	  $(CORPUS_GEN) --seed $$(($(CYCLE_COMPARE_SEED) + 100)) --class $$class --count 600 $(CYCLE_COMPARE_DIR)/$$class.bin; \
	  $(MODEL_CLI) cycles --no-abort $(CYCLE_COMPARE_DIR)/$$class.bin > $(CYCLE_COMPARE_DIR)/$$class.g100.tsv; \
	  $(MODEL_CLI) cycles --no-abort --grant 0.90 $(CYCLE_COMPARE_DIR)/$$class.bin > $(CYCLE_COMPARE_DIR)/$$class.g090.tsv; \
	done
	python3 model/tools/compare_cycles.py --limit $(CYCLE_COMPARE_LIMIT) $(CYCLE_COMPARE_DIR)

# eight streams on the registered crossbar, outside CI
CYCLES_EIGHT_DIR := $(MODEL_DIR)/cycles-eight
CYCLES_EIGHT_PAGES := 4000
CYCLES_EIGHT_SEED := 1

model-cycles-eight: $(MODEL_CLI) $(CORPUS_GEN) $(CROSSBAR_TESTS)
	@mkdir -p $(CYCLES_EIGHT_DIR)
	@echo "model-cycles-eight: checking the crossbar model"
	$(CROSSBAR_TESTS)
	@echo "model-cycles-eight: generating $(CYCLES_EIGHT_PAGES) hammer and $(CYCLES_EIGHT_PAGES) fullrate pages"
	$(CORPUS_GEN) --seed $(CYCLES_EIGHT_SEED) --mix hammer --count $(CYCLES_EIGHT_PAGES) $(CYCLES_EIGHT_DIR)/hammer.bin
	$(CORPUS_GEN) --seed $(CYCLES_EIGHT_SEED) --mix fullrate --count $(CYCLES_EIGHT_PAGES) $(CYCLES_EIGHT_DIR)/fullrate.bin
	@echo "model-cycles-eight: running every step at restart latencies 3 and 4"
	$(MODEL_CLI) eight-report --seed $(CYCLES_EIGHT_SEED) \
	  --revision "$$(if git status --porcelain -- model mk/model.mk | grep -q .; then echo uncommitted working tree; else git rev-parse HEAD; fi)" \
	  tests/cases/hammer.bin $(CYCLES_EIGHT_DIR)/hammer.bin $(CYCLES_EIGHT_DIR)/fullrate.bin \
	  > $(CYCLES_EIGHT_DIR)/model-cycles-eight.md
	@grep -q '^## Gate' $(CYCLES_EIGHT_DIR)/model-cycles-eight.md || \
	  { echo "model-cycles-eight: FAIL the report has no gate table"; exit 1; }
	cp $(CYCLES_EIGHT_DIR)/model-cycles-eight.md runs/model-cycles-eight.md
	@echo "model-cycles-eight: wrote runs/model-cycles-eight.md"
