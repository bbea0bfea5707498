#!/bin/bash
# The combine buffer's release rule, checked in every run of the top's testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
change=${1:-}
out=${2:-$root/build/entry_release}
jobs=${3:-4}
if [ -n "$change" ]; then
  change=$(cd "$(dirname "$change")" && pwd)/$(basename "$change")
fi

rm -rf "$out"
mkdir -p "$out/rtl"
cd "$root"

# RTL, bench files and runs as the top's sign-off takes them
python3 - designs/rop_write.json "$out" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
out = sys.argv[2]
open(out + "/rtl.txt", "w").write("\n".join(design["files"]) + "\n")
open(out + "/bench.txt", "w").write("\n".join(design["bench"]["files"]) + "\n")
period = "+period_ns=%s" % design["clocks"][0]["period_ns"]
open(out + "/runs.txt", "w").write("\n".join(run + " " + period for run in design["bench"]["plusargs"]) + "\n")
PY

# RTL copy, with the change under test
sources=()
while read -r file; do
  cp "$file" "$out/rtl/"
  sources+=("$out/rtl/$(basename "$file")")
done < "$out/rtl.txt"
if [ -n "$change" ]; then
  cp "$out/rtl/rop_evict_bank.sv" "$out/rop_evict_bank.before"
  sed -f "$change" "$out/rop_evict_bank.before" > "$out/rtl/rop_evict_bank.sv"
  if cmp -s "$out/rop_evict_bank.before" "$out/rtl/rop_evict_bank.sv"; then
    echo "ENTRY RELEASE FAIL: $change changes nothing"
    exit 1
  fi
fi
mapfile -t bench < "$out/bench.txt"

# The check is bound into rop_combine here and not in the bench files, because
# sign-off's bench may not reach inside the design. The clock gate cell is the
# proofs' model. The C++ is built without optimization, since the build takes
# far longer than the runs.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module rop_write_tb --Mdir "$out/obj" -o bench -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${sources[@]}" tests/mutants/icg.sv tb/models/*.sv "${bench[@]}" \
  tests/entry_release/rop_entry_release_check.sv > "$out/build.log" 2>&1; then
  echo "ENTRY RELEASE FAIL: the bench does not build, see $out/build.log"
  exit 1
fi

# runs, side by side
run=0
while read -r plusargs; do
  echo "$plusargs" > "$out/run$run.args"
  timeout 600 "$out/obj/bench" +verilator+seed+1 $plusargs > "$out/run$run.log" 2>&1 &
  run=$((run + 1))
  if [ $((run % jobs)) -eq 0 ]; then
    wait || true
  fi
done < "$out/runs.txt"
wait || true

# A run passes with BENCH PASS and at least one release checked.
status=0
for ((i = 0; i < run; i++)); do
  log="$out/run$i.log"
  releases=$(awk '/^ENTRY RELEASES / { sum += $3 } END { print sum + 0 }' "$log")
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && [ "$releases" -gt 0 ]; then
    echo "pass $(cat "$out/run$i.args"): $releases releases checked"
  else
    echo "fail $(cat "$out/run$i.args"): $(grep -m1 "BENCH FAIL" "$log" || tail -1 "$log")"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "ENTRY RELEASE FAIL"
  exit 1
fi
echo "ENTRY RELEASE PASS"
