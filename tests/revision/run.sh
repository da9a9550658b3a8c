#!/bin/bash
# REVISION read on Icarus builds of mstg with the metal revision set to 8'hA5 and 8'h5A
set -euo pipefail
cd "$(dirname "$0")/../.."
out="${1:-build/revision}"
planted="${2:-}"
mkdir -p "$out"

files=$(python3 -c 'import json, sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' design.json)

# A planted fault is a sed script for a copy of the register read logic
if [ -n "$planted" ]; then
  sed -f "$planted" rtl/mstg_cfg.sv > "$out/mstg_cfg.sv"
  if cmp -s rtl/mstg_cfg.sv "$out/mstg_cfg.sv"; then
    echo "REVISION FAIL: $planted changes nothing in rtl/mstg_cfg.sv"
    exit 1
  fi
  files="${files/rtl\/mstg_cfg.sv/$out/mstg_cfg.sv}"
  echo "revision: $planted applied to a copy of rtl/mstg_cfg.sv"
fi

status=0
passed=0
for value in A5 5A; do
  rm -f "$out/run_$value.log"
  if ! iverilog -g2012 -o "$out/revision_$value.vvp" -s mstg_revision_tb \
      -Pmstg_revision_tb.METAL_REVISION="8'h$value" \
      rtl/models/*.sv tb/models/ICGx2_ASAP7_75t_L.sv $files tests/revision/mstg_revision_tb.sv \
      > "$out/compile_$value.log" 2>&1; then
    cat "$out/compile_$value.log"
    echo "REVISION FAIL: compile with metal revision $value"
    status=1
    continue
  fi
  timeout 300 vvp -n "$out/revision_$value.vvp" > "$out/run_$value.log" 2>&1 || true
  grep -E "^REVISION" "$out/run_$value.log" || true
  if [ "$(grep -E '^REVISION (PASS|FAIL)' "$out/run_$value.log" | tail -1 | cut -d' ' -f2)" = PASS ]; then
    passed=$((passed + 1))
  else
    status=1
  fi
done

echo "revision: $passed of 2 builds passed"
exit $status
