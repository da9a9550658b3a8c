#!/bin/bash
# Proof and reopening witness of the registered run decision on a staged copy of the RTL
set -euo pipefail
cd "$(dirname "$0")/.."
out="${1:-build/prove}"
planted="${2:-}"
planted_file="${3:-}"
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in sby yosys yosys-smtbmc yosys-abc z3 yices-smt2 python3; do
  command -v "$tool" >/dev/null 2>&1 || { echo "prove: FAIL, $tool is not installed"; exit 1; }
done

# Staged design
stage="$out/src"
rm -rf "$stage"
mkdir -p "$stage/tb"
cp -r rtl "$stage/rtl"
cp -r tb/models "$stage/tb/models"
cp -r formal "$stage/formal"
python3 - > "$stage/design.f" <<'PY'
import glob, json
files = sorted(glob.glob("rtl/models/*.sv")) + ["tb/models/ICGx2_ASAP7_75t_L.sv"] + json.load(open("design.json"))["files"]
print("\n".join(files))
PY

# A planted fault is a sed script for one file of the staged RTL. Its proof runs on Yices alone, because Z3
# takes about eight minutes to find the failed induction step that Yices finds in seconds.
tasks="prove_yices prove cover"
if [ -n "$planted" ]; then
  sed -f "$planted" "$planted_file" > "$stage/$planted_file"
  if cmp -s "$planted_file" "$stage/$planted_file"; then
    echo "prove: FAIL, $planted changes nothing in $planted_file"
    exit 1
  fi
  echo "prove: $planted applied to a copy of $planted_file"
  tasks="prove_yices cover global"
fi

# Failed assertions of a task's summary, without the harness prefixes
failures() {
  grep -oE "summary: +failed assertion [^ ]+( at [^ ]+ step [0-9]+)?" "$out/$1/logfile.txt" 2>/dev/null \
    | sed -E 's/.*failed assertion //; s/^mstg_run_(formal|cover)\.//; s/^\\//; s/^u_check\.//' || true
}

further() {
  grep -oE "summary: +and [0-9]+ further assertions" "$out/$1/logfile.txt" 2>/dev/null | grep -oE "[0-9]+" || echo 0
}

status=0
for task in $tasks; do
  start=$(date +%s)
  (cd "$stage/formal" && timeout 900 sby -f -d "$out/$task" run_decision.sby "$task") > "$out/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  result=ERROR
  [ -s "$out/$task/status" ] && result=$(cut -d' ' -f1 "$out/$task/status")
  failed=$(failures "$task")
  count=$(( $(echo "$failed" | grep -c . || true) + $(further "$task") ))
  first=$(echo "$failed" | head -1 | cut -d' ' -f1)
  step=$(echo "$failed" | grep -oE "step [0-9]+$" | head -1 | cut -d' ' -f2 || true)
  case "$task" in
    prove*)
      solver=z3
      [ "$task" = prove_yices ] && solver=yices
      smt2="$out/$task/model/design_smt2.smt2"
      gates=$(grep -c "^; yosys-smt2-assert .*run_gate_equal" "$smt2" 2>/dev/null || true)
      copies=$(grep -c "^; yosys-smt2-assert .*run_copy_equal" "$smt2" 2>/dev/null || true)
      resets=$(grep -c "^; yosys-smt2-assert .*reset_" "$smt2" 2>/dev/null || true)
      if [ "$result" = PASS ] && grep -q "successful proof by k-induction" "$out/$task/logfile.txt"; then
        echo "$task: PASS, proved by k-induction on smtbmc $solver: ${gates:-0} run_gate, ${copies:-0} run_copy and ${resets:-0} reset assertions, $seconds s"
      elif [ -n "$first" ]; then
        echo "$task: $result, not proved: induction fails on $count assertions, first $first, $seconds s"
        status=1
      else
        echo "$task: $result, not proved, $seconds s, see $out/$task.log"
        status=1
      fi
      ;;
    cover|global)
      clocking="every clock and gate latch"
      [ "$task" = global ] && clocking="one global clock"
      trace="$out/$task/engine_0/trace.vcd"
      where="step $step (lclk edge $(( (step + 1) / 2 )))"
      [ "$task" = global ] && where="step $step (one cycle a step)"
      if [ "$result" = FAIL ] && [ -n "$step" ] && [ "$count" = 1 ] && [ "$first" = reopened ]; then
        echo "$task: reached at $where with $clocking: stream 0 reopened after high water and every run decision assertion held on the way, trace $trace, $seconds s"
      elif [ "$result" = FAIL ] && [ -n "$step" ]; then
        echo "$task: FAIL at $where with $clocking: $count assertions, first $first, trace $trace, $seconds s"
        status=1
      else
        echo "$task: $result, reopening not reached with $clocking, $seconds s, see $out/$task.log"
        status=1
      fi
      ;;
  esac
done

exit $status
