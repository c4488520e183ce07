#!/usr/bin/env bash
# Place and route the whole design
# usage: flow/pnr.sh NETLIST_JSON LPF OUT_DIR [extra nextpnr options]
set -euo pipefail

netlist=$1
constraints=$2
out=$3
shift 3
speed=${SPEED:-8}
case "$speed" in
  7 | 8) ;;
  *) echo "pnr: FAIL: speed grade $speed, the design closes on grades 8 and 7 only"; exit 1 ;;
esac
seed=${SEED:-1}
router=${ROUTER:-router1}
mkdir -p "$out"

# refuse every option that lets a timing or constraint failure through
for option in "$@"; do
  case "$option" in
    --timing-allow-fail | --lpf-allow-unconstrained | --ignore-rel-clk | --ignore-loops | \
    --allow-fabric-eclk | --force | -f)
      echo "pnr: FAIL: $option is never passed to nextpnr"
      exit 1
      ;;
  esac
done

# set the floorplan regions before placement, unless FLOORPLAN=none
floorplan=${FLOORPLAN:-$(dirname "$0")/floorplan.py}
floorplan_option=(--pre-place "$floorplan")
if [ "$floorplan" = none ]; then floorplan_option=(); fi

# Carry on when nextpnr fails on a missed clock or a hold violation, so that
# the report is kept. The checks after this script fail on both.
echo "pnr: grade $speed, seed $seed, $router, floorplan $floorplan, started $(date -u +%H:%M:%S)"
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
  --json "$netlist" --lpf "$constraints" "${floorplan_option[@]}" \
  --placer static --router "$router" --report "$out/report.json" --detailed-timing-report \
  --placed-svg "$out/placed.svg" --textcfg "$out/reach_lzo.config" \
  --log "$out/pnr.log" --quiet "$@" || true
echo "pnr: finished $(date -u +%H:%M:%S)"

# a missing report is a failure, whatever nextpnr returned
test -s "$out/report.json" || { echo "pnr: FAIL: no report in $out"; exit 1; }
