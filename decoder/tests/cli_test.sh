#!/bin/sh
# Decoder command-line checks
set -u
build=$1
work=$build/cli
mkdir -p "$work"
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "   pass: $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

echo "== command-line decoder"

# make a page and compress it with liblzo2
awk 'BEGIN { for (i = 0; i < 4096; i++) printf "%c", 97 + (i * 7 + int(i / 64)) % 26 }' > "$work/page.bin"
if "$build/liblzo2_tool" compress "$work/page.bin" "$work/page.lzo"; then
  pass "liblzo2_tool compress"
else
  fail "liblzo2_tool compress"
fi

# decode with both and compare
if "$build/lzo_decode" --expect 4096 "$work/page.lzo" "$work/page.out" && cmp -s "$work/page.bin" "$work/page.out"; then
  pass "lzo_decode round trip"
else
  fail "lzo_decode round trip"
fi
if "$build/liblzo2_tool" decompress "$work/page.lzo" "$work/page.ref" && cmp -s "$work/page.bin" "$work/page.ref"; then
  pass "liblzo2_tool round trip"
else
  fail "liblzo2_tool round trip"
fi

# cut the stream and expect a message and a non-zero exit
size=$(wc -c < "$work/page.lzo")
head -c $((size - 1)) "$work/page.lzo" > "$work/cut.lzo"
if "$build/lzo_decode" "$work/cut.lzo" "$work/cut.out" 2> "$work/cut.err"; then
  fail "lzo_decode accepted a cut stream"
elif grep -q "end marker\|overrun" "$work/cut.err"; then
  pass "lzo_decode rejects a cut stream: $(cat "$work/cut.err")"
else
  fail "lzo_decode gave no message for a cut stream"
fi

# demand the wrong length
if "$build/lzo_decode" --expect 4095 "$work/page.lzo" "$work/short.out" 2> "$work/short.err"; then
  fail "lzo_decode accepted a wrong length"
else
  pass "lzo_decode rejects a wrong length: $(cat "$work/short.err")"
fi

# a missing input file
if "$build/lzo_decode" "$work/missing.lzo" "$work/missing.out" 2> /dev/null; then
  fail "lzo_decode accepted a missing file"
else
  pass "lzo_decode rejects a missing file"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
