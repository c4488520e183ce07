# LZO1X decoder, liblzo2 cross-check and decoder tests

DECODER_BUILD := $(BUILD)/decoder
DECODER_CXX ?= g++
DECODER_FLAGS := -std=c++17 -O2 -Wall -Wextra -Idecoder/include
DECODER_CHECK_FLAGS := $(DECODER_FLAGS) -g -fsanitize=address,undefined -fno-sanitize-recover=all
DECODER_SOURCES := decoder/src/decoder.cpp
DECODER_HEADERS := decoder/include/reach_lzo/decoder.hpp
DECODER_TEST_HEADERS := $(DECODER_HEADERS) decoder/tests/test_support.hpp

.PHONY: decoder decoder-test decoder-unit-test decoder-roundtrip-test

decoder: $(DECODER_BUILD)/lzo_decode $(DECODER_BUILD)/liblzo2_tool $(DECODER_BUILD)/libreach_lzo_decoder.a

$(DECODER_BUILD)/decoder.o: $(DECODER_SOURCES) $(DECODER_HEADERS)
	@mkdir -p $(@D)
	$(DECODER_CXX) $(DECODER_FLAGS) -c $< -o $@

$(DECODER_BUILD)/libreach_lzo_decoder.a: $(DECODER_BUILD)/decoder.o
	ar rcs $@ $^

$(DECODER_BUILD)/lzo_decode: decoder/src/lzo_decode.cpp $(DECODER_BUILD)/libreach_lzo_decoder.a
	$(DECODER_CXX) $(DECODER_FLAGS) $^ -o $@

$(DECODER_BUILD)/liblzo2_tool: decoder/tools/liblzo2_tool.cpp
	@mkdir -p $(@D)
	$(DECODER_CXX) $(DECODER_FLAGS) $< -o $@ -llzo2

# Tests run with address and undefined-behaviour checks on the decoder.
$(DECODER_BUILD)/decoder_test: decoder/tests/decoder_test.cpp $(DECODER_SOURCES) $(DECODER_TEST_HEADERS)
	@mkdir -p $(@D)
	$(DECODER_CXX) $(DECODER_CHECK_FLAGS) decoder/tests/decoder_test.cpp $(DECODER_SOURCES) -o $@ -llzo2

# Leak checks are off because the tests own no long-lived memory and the
# leak checker needs ptrace, which some containers refuse.
DECODER_RUN := ASAN_OPTIONS=detect_leaks=0

decoder-unit-test: $(DECODER_BUILD)/decoder_test $(DECODER_BUILD)/lzo_decode $(DECODER_BUILD)/liblzo2_tool
	$(DECODER_RUN) $(DECODER_BUILD)/decoder_test
	sh decoder/tests/cli_test.sh $(DECODER_BUILD)

decoder-test: decoder-unit-test decoder-roundtrip-test
	@echo "decoder-test: all decoder checks passed"

# The model library comes from the model's own rules, and a missing library
# stops this target with an error rather than skipping the round trip.
DECODER_MODEL_LIB := $(BUILD)/model/libreach_lzo_model.a

$(DECODER_BUILD)/roundtrip_test: decoder/tests/roundtrip_test.cpp $(DECODER_SOURCES) $(DECODER_TEST_HEADERS) $(DECODER_MODEL_LIB) $(wildcard model/include/reach_lzo/*.hpp)
	@mkdir -p $(@D)
	$(DECODER_CXX) $(DECODER_CHECK_FLAGS) -Imodel/include decoder/tests/roundtrip_test.cpp $(DECODER_SOURCES) $(DECODER_MODEL_LIB) -o $@ -llzo2

decoder-roundtrip-test: $(DECODER_BUILD)/roundtrip_test
	$(DECODER_RUN) $(DECODER_BUILD)/roundtrip_test tests/cases
