#!/bin/bash
# Gate bench on the RTL or a netlist: run.sh rtl|NETLIST OUTPUT_FOLDER [SED_SCRIPT FILE]
set -euo pipefail
cd "$(dirname "$0")/../.."
target=$1
out=$2
planted="${3:-}"
planted_file="${4:-}"
mkdir -p "$out"
rm -f "$out/run.log"
jobs="${GATE_CHECK_JOBS:-2}"

if [ "$target" = rtl ]; then
  files=$(python3 -c 'import json, sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' design.json)

  # A planted fault is a sed script for a copy of one RTL file
  if [ -n "$planted" ]; then
    copy="$out/$(basename "$planted_file")"
    sed -f "$planted" "$planted_file" > "$copy"
    if cmp -s "$planted_file" "$copy"; then
      echo "GATES FAIL: $planted changes nothing in $planted_file"
      exit 1
    fi
    files="${files/$planted_file/$copy}"
    echo "gates: $planted applied to a copy of $planted_file"
  fi
  sources="tb/models/ICGx2_ASAP7_75t_L.sv rtl/models/*.sv $files tests/gates/probe_rtl.sv"
else
  test -s "$target" || { echo "GATES FAIL: no netlist $target"; exit 1; }

  # Cell models from the Liberty functions. The ICGs have a state table, which read_liberty can't model, so the
  # project's ICG model stands in for every size and flavour of them.
  libs=$(for lib in ${FLOW_LIBS:?}; do case $(basename "$lib") in fake*) ;; *) echo "$lib" ;; esac; done)
  yosys -q -p "read_liberty -ignore_miss_func $(echo $libs); write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || { tail -5 "$out/cells.log"; echo "GATES FAIL: cell models"; exit 1; }
  icg_models=tb/models/ICGx2_ASAP7_75t_L.sv
  for name in $(grep -o 'ICGx[0-9p]*_ASAP7_75t_[A-Z]*' "$target" | sort -u); do
    if [ "$name" != ICGx2_ASAP7_75t_L ]; then
      sed "s/\bICGx2_ASAP7_75t_L\b/$name/" tb/models/ICGx2_ASAP7_75t_L.sv > "$out/$name.sv"
      icg_models="$icg_models $out/$name.sv"
    fi
  done
  sources="$out/cells.v $icg_models rtl/models/fake*.sv $target tests/gates/probe_netlist.sv"
fi

start=$(date +%s)
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module mstg_gates_tb \
  -CFLAGS -O1 --output-split 20000 -Mdir "$out/obj" $sources tests/gates/mstg_gates_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "GATES FAIL: Verilator build"; exit 1; }
built=$(date +%s)

timeout 600 "$out/obj/Vmstg_gates_tb" ${GATE_CHECK_PLUSARGS:-} > "$out/run.log" 2>&1 || true
grep -E "^(gates|GATES)" "$out/run.log" | head -30
echo "gates: built in $((built - start)) s, ran in $(( $(date +%s) - built )) s"
tail -1 "$out/run.log" | grep -q "^GATES PASS" || grep -q "^GATES PASS" "$out/run.log"
