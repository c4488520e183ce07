#!/usr/bin/env python3
# Configuration flash layout check
"""usage: check_flash.py FLASH_BIN PRIMARY_BIT GOLDEN_BIT WORK_DIR

Reads each image back out of the flash image, unpacks it with ecpunpack and
compares its configuration with the packed input it came from. The boot
address of each image and the jump command at the end of the flash must point
where the layout says. Any difference, a missing tool or an unreadable image
fails the check.
"""
import os
import re
import subprocess
import sys

FLASH_BYTES = 16 * 1024 * 1024
PAD_BYTES = 256
JUMP_OFFSET = FLASH_BYTES - 0x100
SYNC = b"\xff\xff\xbd\xb3"

# image, address, source, address of the image its boot address names
LAYOUT = [
    ("primary", 0x000000, "primary", 0x400000),
    ("golden", 0x400000, "golden", 0x800000),
    ("primary copy", 0x800000, "primary", 0x000000),
]


def unpack(bitstream, config):
    result = subprocess.run(["ecpunpack", bitstream, config], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(config):
        raise RuntimeError(f"ecpunpack failed on {bitstream}: {result.stderr.strip()[-200:]}")
    with open(config) as handle:
        return handle.read().splitlines()


def split_boot_address(lines):
    rest = []
    address = 0
    for line in lines:
        match = re.match(r"word: BOOTADDR ([01]+)$", line)
        if match:
            address = int(match.group(1), 2) << 16
        else:
            rest.append(line)
    return rest, address


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    flash_path, primary_bit, golden_bit, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    failures = []

    with open(flash_path, "rb") as handle:
        flash = handle.read()
    print(f"check_flash: image is {len(flash)} bytes, flash is {FLASH_BYTES}")
    if len(flash) > FLASH_BYTES:
        failures.append("image is larger than the flash")

    # reference configurations, unpacked from the inputs
    reference = {}
    for name, path in (("primary", primary_bit), ("golden", golden_bit)):
        lines, _ = split_boot_address(unpack(path, os.path.join(work, f"{name}.reference.config")))
        reference[name] = lines

    # read every image back
    starts = [address for _, address, _, _ in LAYOUT] + [JUMP_OFFSET]
    for index, (name, address, source, next_address) in enumerate(LAYOUT):
        region = flash[address:starts[index + 1]]
        if region[:PAD_BYTES] != b"\xff" * PAD_BYTES:
            failures.append(f"{name}: no 256-byte pad at {address:#08x}")
        body = region[PAD_BYTES:].rstrip(b"\xff")
        if SYNC not in body[:1024]:
            failures.append(f"{name}: no sync word near {address + PAD_BYTES:#08x}")
            continue
        image_path = os.path.join(work, f"image{index}.bit")
        with open(image_path, "wb") as handle:
            handle.write(body)
        try:
            lines, boot = split_boot_address(unpack(image_path, os.path.join(work, f"image{index}.config")))
        except RuntimeError as error:
            failures.append(f"{name}: {error}")
            continue
        same = lines == reference[source]
        print(f"check_flash: {name} at {address:#08x}, {len(body)} bytes, "
              f"{'same configuration as' if same else 'DIFFERS from'} the {source} input, "
              f"boot address {boot:#08x}")
        if not same:
            failures.append(f"{name}: configuration differs from the {source} input")
        if boot != next_address:
            failures.append(f"{name}: boot address {boot:#08x}, expected {next_address:#08x}")
        if address + PAD_BYTES + len(body) > starts[index + 1]:
            failures.append(f"{name}: runs into the next image")

    # jump to the golden image at the end of the flash
    tail = flash[JUMP_OFFSET:]
    jump = re.search(re.escape(SYNC) + rb".*?\x7e\x00\x00\x00\x03(...)", tail, re.S)
    if not jump:
        failures.append(f"no jump command at {JUMP_OFFSET:#08x}")
    else:
        target = int.from_bytes(jump.group(1), "big")
        print(f"check_flash: jump command at {JUMP_OFFSET:#08x} reads from {target:#08x}")
        if target != LAYOUT[1][1]:
            failures.append(f"jump reads from {target:#08x}, the golden image is at {LAYOUT[1][1]:#08x}")

    for failure in failures:
        print(f"check_flash: FAIL: {failure}")
    if not failures:
        print("check_flash: layout and every image read back as packed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print(f"check_flash: FAIL: {error}")
        sys.exit(1)
