#!/bin/bash
# Proofs that two mutant survivors of the bench change nothing at the ports, on a staged copy of the RTL:
# survivors.sh OUTPUT_FOLDER [SED_SCRIPT FILE TASK]
set -euo pipefail
cd "$(dirname "$0")/.."
out="${1:-build/survivors}"
planted="${2:-}"
planted_file="${3:-}"
only="${4:-}"
mkdir -p "$out"
out=$(cd "$out" && pwd)

for tool in sby yosys yosys-abc yices-smt2; do
  command -v "$tool" >/dev/null 2>&1 || { echo "survivors: FAIL, $tool is not installed"; exit 1; }
done

# Staged design
stage="$out/src"
rm -rf "$stage"
mkdir -p "$stage/tb"
cp -r rtl "$stage/rtl"
cp -r tb/models "$stage/tb/models"
cp -r formal "$stage/formal"

tasks="fifo_full fifo_full_cover queue_write queue_write_cover"
if [ -n "$planted" ]; then
  sed -f "$planted" "$planted_file" > "$stage/$planted_file"
  if cmp -s "$planted_file" "$stage/$planted_file"; then
    echo "survivors: FAIL, $planted changes nothing in $planted_file"
    exit 1
  fi
  echo "survivors: $planted applied to a copy of $planted_file"
  tasks="$only"
fi

status=0
for task in $tasks; do
  start=$(date +%s)
  (cd "$stage/formal" && timeout 600 sby -f -d "$out/$task" survivors.sby "$task") > "$out/$task.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  result=ERROR
  [ -s "$out/$task/status" ] && result=$(cut -d' ' -f1 "$out/$task/status")
  summary="$out/$task/logfile.txt"
  failed=$(grep -oE "summary: +failed assertion [^ ]+ at [^ ]+ step [0-9]+" "$summary" 2>/dev/null \
    | sed -E 's/.*failed assertion mstg_[a-z_]+_formal\.//' | head -1 || true)
  case "$task" in
    *_cover)
      reached=$(grep -cE "summary: +reached cover statement" "$summary" 2>/dev/null || true)
      wanted=$(grep -cE "^ *cover_[a-z_]+: cover" "formal/${task%_cover}.sv" || true)
      if [ "$result" = PASS ] && [ "$reached" = "$wanted" ]; then
        echo "$task: PASS, $reached of $wanted cover statements reached, $seconds s"
      else
        echo "$task: $result, ${reached:-0} of $wanted cover statements reached, $seconds s, see $out/$task.log"
        status=1
      fi
      ;;
    *)
      if [ "$result" = PASS ]; then
        echo "$task: PASS, proved by abc pdr, $seconds s"
      elif [ -n "$failed" ]; then
        echo "$task: $result, not proved: $failed, trace $out/$task/engine_0/trace.vcd, $seconds s"
        status=1
      else
        echo "$task: $result, not proved, $seconds s, see $out/$task.log"
        status=1
      fi
      ;;
  esac
done

exit $status
