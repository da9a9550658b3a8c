#!/bin/bash
# Four-state Icarus simulation of the RTL; fails on any unknown control output after reset
set -euo pipefail
cd "$(dirname "$0")/../.."
out="${XCHECK_OUT:-build/xcheck}"
mkdir -p "$out"
withhold="${1:-}"

design="${XCHECK_DESIGN:-design.json}"
files=$(python3 -c 'import json, sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' "$design")
iverilog -g2012 -o "$out/xcheck.vvp" -s mstg_xcheck_tb \
  rtl/models/*.sv tb/models/ICGx2_ASAP7_75t_L.sv $files tests/xcheck/mstg_xcheck_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

plus=""
if [ -n "$withhold" ]; then plus="+withhold=$withhold"; fi
timeout 300 vvp -n "$out/xcheck.vvp" $plus | tee "$out/run${withhold:+_$withhold}.log"
grep -q "^XCHECK PASS" "$out/run${withhold:+_$withhold}.log"
