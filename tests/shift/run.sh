#!/bin/bash
# Scan shift on the RTL with the models of rtl/models and tb/models; fails on any $error of a model
set -euo pipefail
cd "$(dirname "$0")/../.."
out="${SHIFT_OUT:-build/shift}"
mkdir -p "$out"
rm -f "$out/run.log"

files=$(python3 -c 'import json, sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' design.json)
iverilog -g2012 -o "$out/shift.vvp" -s mstg_shift_tb \
  rtl/models/*.sv tb/models/ICGx2_ASAP7_75t_L.sv $files tests/shift/mstg_shift_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; echo "SHIFT FAIL: compile"; exit 1; }

# Icarus prints an $error as ERROR and goes on, so the log is read for it
timeout 300 vvp -n "$out/shift.vvp" > "$out/run.log" 2>&1 || { tail -5 "$out/run.log"; echo "SHIFT FAIL: simulation"; exit 1; }
errors=$(grep -c "^ERROR" "$out/run.log" || true)
grep -E "^(shift|SHIFT)" "$out/run.log"
if [ "$errors" -ne 0 ]; then
  grep "^ERROR" "$out/run.log" | sed -E 's/^ERROR: ([^:]*):[0-9]+: [^ ]+ (.*)/\1: \2/' | sort | uniq -c
  echo "SHIFT FAIL: $errors errors from the models"
  exit 1
fi
grep -q "^SHIFT FAIL" "$out/run.log" && exit 1
grep -q "^shift: done" "$out/run.log" || { echo "SHIFT FAIL: the run did not finish"; exit 1; }
echo "SHIFT PASS"
