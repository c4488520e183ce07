#!/usr/bin/env bash
# Route for a few router2 iterations with congestion maps
# usage: flow/congestion_run.sh NETLIST_JSON LPF OUT_DIR ITERATIONS
set -euo pipefail

netlist=$1
constraints=$2
out=$3
iterations=$4
speed=${SPEED:-8}
seed=${SEED:-1}
floorplan=${FLOORPLAN:-$(dirname "$0")/floorplan.py}
mkdir -p "$out"
rm -f "$out"/heat_*.csv "$out/pnr.log"

# place as make pnr does, then route with router2 and its maps
echo "congestion_run: grade $speed, seed $seed, $iterations router2 iterations, started $(date -u +%H:%M:%S)"
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
  --json "$netlist" --lpf "$constraints" --pre-place "$floorplan" \
  --placer static --router router2 --threads 3 --router2-heatmap "$out/heat" \
  --log "$out/pnr.log" --quiet &
router=$!

# stop the router once the last map asked for is written
until grep -q "iter=$((iterations + 1)) .*overuse=" "$out/pnr.log" 2> /dev/null; do
  if ! kill -0 "$router" 2> /dev/null; then break; fi
  sleep 10
done
kill "$router" 2> /dev/null || true
wait "$router" 2> /dev/null || true
echo "congestion_run: finished $(date -u +%H:%M:%S)"

grep "Max frequency for clock" "$out/pnr.log" | head -5 || true
grep -E "iter=[0-9]+ .*overuse=" "$out/pnr.log" || { echo "congestion_run: FAIL: no router2 iteration in $out/pnr.log"; exit 1; }
test -s "$out/heat_congestion_by_net_$iterations.csv" || { echo "congestion_run: FAIL: no map of iteration $iterations in $out"; exit 1; }
