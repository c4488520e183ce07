# Configuration flash image

FLASH_DIR := $(BUILD)/flash
GOLDEN_CONFIG ?= $(PNR_DIR)/reach_lzo.config

.PHONY: flash-image flash-selftest

# the routed configuration of make pnr, which also serves as the golden image
flash-image:
	@test -s $(PNR_DIR)/reach_lzo.config || { echo "flash-image: FAIL: no routed configuration in $(PNR_DIR), run make pnr first"; exit 1; }
	flow/flash_image.sh $(PNR_DIR)/reach_lzo.config $(GOLDEN_CONFIG) $(FLASH_DIR)

# An empty configuration stands in for the routed one. The check must pass on
# the assembled image and fail on a copy with one golden byte flipped and on a
# copy whose jump names the primary image.
flash-selftest:
	@mkdir -p $(FLASH_DIR)/selftest
	printf '.device LFE5U-85F\n\n' > $(FLASH_DIR)/selftest/empty.config
	flow/flash_image.sh $(FLASH_DIR)/selftest/empty.config $(FLASH_DIR)/selftest/empty.config $(FLASH_DIR)/selftest
	python3 -c "import sys; d = bytearray(open(sys.argv[1], 'rb').read()); d[0x400000 + 0x9000] ^= 0x10; open(sys.argv[2], 'wb').write(d)" \
	  $(FLASH_DIR)/selftest/flash.bin $(FLASH_DIR)/selftest/flipped.bin
	@if python3 flow/check_flash.py $(FLASH_DIR)/selftest/flipped.bin $(FLASH_DIR)/selftest/primary.bit \
	  $(FLASH_DIR)/selftest/golden.bit $(FLASH_DIR)/selftest/flipped; then \
	  echo "flash-selftest: FAIL: a flipped golden byte passed"; exit 1; fi
	python3 -c "import sys; d = bytearray(open(sys.argv[1], 'rb').read()); i = d.rindex(b'\x7e\x00\x00\x00\x03'); d[i + 5:i + 8] = bytes(3); open(sys.argv[2], 'wb').write(d)" \
	  $(FLASH_DIR)/selftest/flash.bin $(FLASH_DIR)/selftest/jump.bin
	@if python3 flow/check_flash.py $(FLASH_DIR)/selftest/jump.bin $(FLASH_DIR)/selftest/primary.bit \
	  $(FLASH_DIR)/selftest/golden.bit $(FLASH_DIR)/selftest/jump; then \
	  echo "flash-selftest: FAIL: a jump to the primary image passed"; exit 1; fi
	@echo "flash-selftest: both planted faults rejected"
