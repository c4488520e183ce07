#!/usr/bin/env bash
# Configuration flash image
# usage: flow/flash_image.sh PRIMARY_CONFIG GOLDEN_CONFIG OUT_DIR
set -euo pipefail

primary=$1
golden=$2
out=$3
mkdir -p "$out"

# pack both configurations
ecppack --input "$primary" --bit "$out/primary.bit"
ecppack --input "$golden" --bit "$out/golden.bit"

# ecpmulti places a golden image only beside at least two multiboot images, so
# the primary goes in twice and the second copy is what a PROGRAMN refresh of
# the golden image loads
ecpmulti --flashsize 128 \
  --input "$out/primary.bit" --input "$out/primary.bit" --address 0x800000 \
  --golden "$out/golden.bit" --goldenaddr 0x400000 \
  --output "$out/flash.bin" > "$out/ecpmulti.log"
echo "flash-image: wrote $out/flash.bin ($(stat -c %s "$out/flash.bin") bytes)"

# read the image back against both configurations
python3 flow/check_flash.py "$out/flash.bin" "$out/primary.bit" "$out/golden.bit" "$out/readback"
