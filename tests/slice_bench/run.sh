#!/bin/bash
# Directed runs of rop_slice at its own ports: run.sh [OUT], RTL from ROP_RTL (default rtl/)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/slice_bench}
rtl=${ROP_RTL:-$root/rtl}
rtl=$(cd "$rtl" && pwd) || { echo "SLICE BENCH FAIL: no RTL folder ${ROP_RTL:-rtl}"; exit 1; }
tests=(lru_neighbour fence_rerise fence_abort fence_after_abort)

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

# slice RTL as its sign-off reads it, taken from the chosen folder
if ! mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/rop_slice.json) \
  || [ "${#files[@]}" -eq 0 ]; then
  echo "SLICE BENCH FAIL: no file list in designs/rop_slice.json"
  exit 1
fi
sources=()
for file in "${files[@]}"; do
  sources+=("$rtl/$(basename "$file")")
done

# The clock gate cell is the proofs' model. The C++ is built without optimization,
# since the build takes far longer than the runs.
start=$SECONDS
if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module rop_slice_tb --Mdir "$out/obj" -o bench -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${sources[@]}" tests/mutants/icg.sv tb/models/*.sv tb/rop_slice_tb.sv > "$out/build.log" 2>&1 \
  || [ ! -x "$out/obj/bench" ]; then
  echo "SLICE BENCH FAIL: the bench does not build, see $out/build.log"
  exit 1
fi
echo "build from $rtl: $((SECONDS - start)) s"

# runs, side by side
for name in "${tests[@]}"; do
  ( start=$SECONDS
    timeout 300 "$out/obj/bench" +verilator+seed+1 +test="$name" > "$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
done
wait

status=0
failed=()
for name in "${tests[@]}"; do
  read -r code seconds < "$out/$name.status" || code=missing
  line=$(grep -m1 "^SLICE TEST $name " "$out/$name.log" 2>/dev/null)
  if [ "$line" = "SLICE TEST $name PASS" ] && [ "$code" = 0 ] && ! grep -q "^FAIL " "$out/$name.log"; then
    echo "pass $name (${seconds} s)"
  else
    if [ -z "$line" ]; then
      line="no result line, exit $code, see $out/$name.log"
    fi
    echo "fail $name: $line"
    failed+=("$name")
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "SLICE BENCH FAIL: ${failed[*]}"
  exit 1
fi
echo "SLICE BENCH PASS"
