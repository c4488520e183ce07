#!/bin/sh
# Murphi model run
# usage: formal/run_model.sh NAME MODEL pass|fail [CONSTANT=VALUE ...]
set -u
name=$1
model=$2
expect=$3
shift 3
out=${FORMAL_BUILD:-build/formal}
limit=${MODEL_TIME_LIMIT:-600}
threads=${MODEL_THREADS:-2}

if ! command -v rumur > /dev/null; then
  echo "model: $name: rumur is not installed"
  exit 1
fi
mkdir -p "$out"

# set the constants of this run
cp "$model" "$out/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$out/$name.m"; then
    echo "model: $name: $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
done

# generate and build the checker
echo "model: $name: building the checker ($*)"
rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

# check
echo "model: $name: checking"
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
found=$(sed -n '/error trace for the error:/{n;n;p;q}' "$out/$name.log" | sed 's/^[[:space:]]*//')
if [ -z "$found" ]; then
  found=$(sed -n '/error trace for the error:/{n;p;q}' "$out/$name.log" | sed 's/^[[:space:]]*//')
fi
if [ -z "$found" ]; then
  found=$(sed -n 's/^[[:space:]]*\(liveness property .* violated\):*$/\1/p' "$out/$name.log" | head -n 1)
fi

if [ "$status" -eq 124 ]; then
  echo "model: $name: FAIL, no verdict within $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "model: $name: FAIL, the checker gave no state count (exit $status), see $out/$name.log"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model: $name: pass, $states states in $seconds s"
    exit 0
  fi
  echo "model: $name: FAIL, $found ($states states in $seconds s), trace in $out/$name.log"
  exit 1
fi
if [ -n "$found" ]; then
  echo "model: $name: error found as expected: $found ($states states in $seconds s)"
  exit 0
fi
echo "model: $name: FAIL, the broken variant passed ($states states in $seconds s)"
exit 1
