#!/usr/bin/env bash
# Check the Murphi models of the bank pipeline and the copy path
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD_DIR:-$root/build/model}
limit_seconds=300
threads=4
failed=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$work" || exit 1

# name, source, then constant overrides as NAME=VALUE
run_model() {
  local name=$1 source=$2
  shift 2
  local model=$work/$name.m
  if [ ! -f "$source" ]; then
    echo "FAIL: $name: $source not found"
    return 1
  fi
  cp "$source" "$model" || return 1

  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $constant: )[0-9]+;/\\1$value;/" "$model"
    if ! grep -q -E "^  $constant: $value;" "$model"; then
      echo "FAIL: $name: constant $constant not found in $source"
      return 1
    fi
  done

  if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
       --output "$work/$name.c" "$model" > "$work/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur failed, see $work/$name.rumur.log"
    return 1
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
       > "$work/$name.gcc.log" 2>&1; then
    echo "FAIL: $name: compile failed, see $work/$name.gcc.log"
    return 1
  fi

  local start status seconds states
  start=$(date +%s)
  timeout "$limit_seconds" "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E -o '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/$name.log" \
           | tail -n 1 | awk '{print $1}')

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no result within $limit_seconds s"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$name.log"; then
    echo "FAIL: $name: $(grep -m 1 -A 2 'error trace for' "$work/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
    echo "      trace in $work/$name.log"
    return 1
  fi
  echo "PASS: $name: ${states:-?} states in $seconds s"
}

# The bank runs four times. Two rows with four entries exercise forwarding, merges, the reserved
# entry and the record slot with a stream that stops; three rows with two entries fill the buffer.
# The counter runs let updates set the counters' top bits, with a stream that stops and with one
# that never leaves an item in the slot.
bank=$root/model/murphi/bank.m
run_model bank_rows2 "$bank" ROWS=2 WB_ENTRIES=4 TOP_BITS=0 STREAM_STOPS=1 || failed=1
run_model bank_rows3 "$bank" ROWS=3 WB_ENTRIES=2 TOP_BITS=0 STREAM_STOPS=0 || failed=1
run_model bank_counters "$bank" ROWS=2 WB_ENTRIES=2 TOP_BITS=1 STREAM_STOPS=1 || failed=1
run_model bank_stream "$bank" ROWS=2 WB_ENTRIES=2 TOP_BITS=1 STREAM_STOPS=0 || failed=1
run_model copy "$root/model/murphi/copy.m" || failed=1

exit $failed
