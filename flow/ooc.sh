#!/usr/bin/env bash
# Out-of-context timing of one unit
# usage: flow/ooc.sh TOP FREQ_MHZ OUT_DIR SOURCE...
set -euo pipefail

top=$1
freq=$2
out=$3
shift 3
speed=${SPEED:-8}
case "$speed" in
  7 | 8) ;;
  *) echo "ooc: FAIL: speed grade $speed, the design closes on grades 8 and 7 only"; exit 1 ;;
esac
seed=${SEED:-1}
mkdir -p "$out"

# synthesize the unit alone
echo "ooc: synthesizing $top"
yosys -q -l "$out/synth.log" -p "read_verilog -sv $*; synth_ecp5 -top $top -nowidelut -json $out/$top.json"

# place and route without I/O, at the tightened clock, in a floorplan if given
floorplan_option=()
if [ -n "${FLOORPLAN:-}" ]; then floorplan_option=(--pre-place "$FLOORPLAN"); fi
echo "ooc: placing and routing $top at $freq MHz, grade $speed, seed $seed, floorplan ${FLOORPLAN:-none}"
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --seed "$seed" \
  --json "$out/$top.json" --out-of-context --placer static "${floorplan_option[@]}" \
  --freq "$freq" --report "$out/report.json" --detailed-timing-report --log "$out/pnr.log" --quiet || true

# fail on a missing report, never read it as a pass
if [ ! -s "$out/report.json" ]; then
  echo "ooc: FAIL $top: nextpnr wrote no report (see $out/pnr.log)"
  exit 1
fi
python3 - "$out/report.json" "$freq" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
target = float(sys.argv[2])
clocks = report.get("fmax")
if not clocks:
    print("ooc: FAIL: report has no fmax section")
    sys.exit(1)
worst = True
for name, entry in clocks.items():
    achieved = entry["achieved"]
    ok = achieved >= entry.get("constraint", target)
    worst &= ok
    print(f"ooc: {name}: {achieved:.1f} MHz against {entry.get('constraint', target):.1f} MHz {'met' if ok else 'MISSED'}")
for key, value in report.get("utilization", {}).items():
    if value["used"]:
        print(f"ooc: {key} {value['used']}/{value['available']}")
sys.exit(0 if worst else 2)
PY
