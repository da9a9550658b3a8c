#!/bin/bash
# Verilator scan shift on a netlist: run.sh NETLIST OUTPUT_FOLDER
set -euo pipefail
cd "$(dirname "$0")/../.."
netlist=$1
out=$2
mkdir -p "$out"
rm -f "$out/plusargs.txt" "$out/run.log"
test -s "$netlist" || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }

# Cell models from the Liberty functions. The ICGs have a state table, which read_liberty can't model,
# so the project's ICG model stands in for them.
libs=$(for lib in ${FLOW_LIBS:?}; do case $(basename "$lib") in fake*) ;; *) echo "$lib" ;; esac; done)
yosys -q -p "read_liberty -ignore_miss_func $(echo $libs); write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -5 "$out/cells.log"; echo "SCAN FAIL: cell models"; exit 1; }

# The repair may swap a gate for another size or threshold flavour, and each gets the same model.
icg_models=tb/models/ICGx2_ASAP7_75t_L.sv
for name in $(grep -o 'ICGx[0-9p]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  if [ "$name" != ICGx2_ASAP7_75t_L ]; then
    sed "s/\bICGx2_ASAP7_75t_L\b/$name/" tb/models/ICGx2_ASAP7_75t_L.sv > "$out/$name.sv"
    icg_models="$icg_models $out/$name.sv"
  fi
done

# Chains from the netlist
status=0
python3 tests/scan/scan_chains.py trace "$netlist" "$out/plusargs.txt" || status=1

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module scan_tb \
  -CFLAGS -O1 --output-split 20000 -Mdir "$out/obj" \
  "$out/cells.v" $icg_models rtl/models/fake*.sv "$netlist" tests/scan/scan_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FAIL: Verilator build"; exit 1; }

timeout 600 "$out/obj/Vscan_tb" $(cat "$out/plusargs.txt") > "$out/run.log" 2>&1 || status=1
grep -E "^(scan|SCAN)" "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log" || status=1
exit $status
