#!/bin/bash
# Four-state reset simulation of rop_write in Icarus, with the kit's cell models
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/xreset}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"

sources=$(python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' "$root/designs/rop_write.json")
test -n "$sources"
cd "$root"
iverilog -g2012 -o "$out/xreset.vvp" -s rop_write_xreset_tb \
  tests/xreset/rop_write_xreset_tb.sv $sources tb/models/*.sv "$cells" 2>&1 | tee "$out/compile.txt"
vvp -n "$out/xreset.vvp" | tee "$out/run.txt"
grep -q "^XRESET PASS" "$out/run.txt"
