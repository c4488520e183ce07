#!/usr/bin/env bash
# Whole-design synthesis
# usage: flow/synth.sh OUT_DIR SOURCE...
set -euo pipefail

out=$1
shift
mkdir -p "$out"

# keep the hierarchy for per-unit figures, then flatten for placement
echo "synth: reading $# sources"
# The hash unit is flattened before mapping, so that its grant loop from the
# queues through the arbiters and back is optimized as one netlist.
yosys -l "$out/synth.log" -q -p "
  read_verilog -sv $*
  hierarchy -top reach_lzo_top
  proc
  flatten hash_unit
  synth_ecp5 -top reach_lzo_top -noflatten -nowidelut
  tee -q -o $out/hierarchy_stat.txt stat
  flatten
  opt_clean
  tee -q -o $out/stat.txt stat
  write_json $out/reach_lzo.json
"

# fail on a netlist without logic rather than report zeros
test -s "$out/reach_lzo.json"
# take the totals, which follow the per-module counts when a block keeps its
# own hierarchy
totals=$(awk '/^=== design hierarchy ===/ {found = 1} found' "$out/stat.txt")
if [ -z "$totals" ]; then totals=$(cat "$out/stat.txt"); fi
luts=$(awk '/ LUT4$/ {print $1; exit}' <<< "$totals")
if [ -z "$luts" ]; then
  echo "synth: FAIL: no LUT4 count in $out/stat.txt"
  exit 1
fi
echo "synth: $luts LUT4 in the flattened netlist"
grep -E "TRELLIS_FF|DP16KD|PDPW16KD|EHXPLLL|IDDRX2F|ODDRX2F|DELAYF" <<< "$totals" | sed 's/^ */synth: /'
