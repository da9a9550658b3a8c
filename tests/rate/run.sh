#!/bin/bash
# Rate accumulator and stop of one stream against their definitions, over several seeds; RATE_STREAM gives another
# stream file and RATE_PLUSARGS more plusargs
set -euo pipefail
cd "$(dirname "$0")/../.."
out="${RATE_OUT:-build/rate}"
stream="${RATE_STREAM:-rtl/mstg_stream.sv}"
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rate_tb -Mdir "$out/obj" -o Vrate_tb \
  tests/rate/rate_tb.sv "$stream" rtl/mstg_tile_ram.sv rtl/mstg_queue_ram.sv rtl/mstg_clock_gate.sv \
  rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "RATE FAIL: build"; exit 1; }
status=0
for seed in 1 2 3 4 5 6; do
  timeout 120 "$out/obj/Vrate_tb" +seed=$seed ${RATE_PLUSARGS:-} > "$out/seed_$seed.log" 2>&1 || status=1
  grep -E "^rate:|^RATE" "$out/seed_$seed.log" || { echo "RATE FAIL: seed $seed wrote no verdict"; status=1; }
  grep -q "^RATE PASS" "$out/seed_$seed.log" || status=1
done
exit $status
