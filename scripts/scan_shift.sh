#!/bin/bash
# Scan shift simulation of a stitched level in Icarus, with the kit's cells from Liberty
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/asap7/lib/NLDM

fail() {
  echo "scan_shift: FAIL, $*" >&2
  exit 1
}

level=${1:-}
case "$level" in
  rop_slice)
    [ $# -eq 4 ] || fail "usage: $0 rop_slice NETLIST REPORT OUTDIR"
    netlist=$2 report=$3 outdir=$4
    ;;
  rop_write)
    [ $# -eq 6 ] || fail "usage: $0 rop_write NETLIST REPORT SLICE_NETLIST SLICE_REPORT OUTDIR"
    netlist=$2 report=$3 slice_netlist=$4 slice_report=$5 outdir=$6
    ;;
  *)
    fail "level must be rop_slice or rop_write"
    ;;
esac
mkdir -p "$outdir"
outdir=$(cd "$outdir" && pwd)

# A database is written out as Verilog first.
as_verilog() {
  local input=$1 name=$2
  [ -f "$input" ] || fail "no netlist $input"
  case "$input" in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$input" "$outdir/$name.v" > "$outdir/$name.write_verilog.tcl"
      openroad -no_splash -exit -threads 1 "$outdir/$name.write_verilog.tcl" > "$outdir/$name.write_verilog.log" 2>&1 \
        || fail "openroad could not write $input as Verilog"
      echo "$outdir/$name.v"
      ;;
    *)
      echo "$(cd "$(dirname "$input")" && pwd)/$(basename "$input")"
      ;;
  esac
}
for file in "$report" ${slice_report:+"$slice_report"}; do
  [ -f "$file" ] || fail "no chain report $file"
done
netlist=$(as_verilog "$netlist" "$level")
slice_args=()
if [ "$level" = rop_write ]; then
  slice_netlist=$(as_verilog "$slice_netlist" rop_slice)
  slice_args=(--slice-netlist "$slice_netlist" --slice-report "$slice_report")
fi

# cell models
libraries=()
for family in AO INVBUF OA SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    matches=("$liberty"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*)
    [ -f "${matches[0]}" ] || fail "no Liberty for $family $vt in $liberty"
    libraries+=("${matches[0]}")
  done
done
read_commands=""
for library in "${libraries[@]}"; do
  read_commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$outdir/cells.log" -p "${read_commands}write_verilog -noattr $outdir/cells.v" > /dev/null \
  || fail "yosys could not read the Liberty models"

# chains traced and held to the report, then the testbench
if ! python3 "$root/scripts/scan_shift.py" --level "$level" --netlist "$netlist" --report "$report" "${slice_args[@]}" \
  --cells "$outdir/cells.v" --memories "$root"/tb/models/*.sv --outdir "$outdir" > "$outdir/chains.log" 2>&1; then
  cat "$outdir/chains.log"
  grep -q '^scan_shift: FAIL' "$outdir/chains.log" && exit 1
  fail "scripts/scan_shift.py stopped, testbench not written"
fi
cat "$outdir/chains.log"

# compile and run
start=$(date +%s)
iverilog -g2012 -s scan_shift_tb -o "$outdir/scan_shift.vvp" -c "$outdir/files.f" > "$outdir/iverilog.log" 2>&1 \
  || { tail -20 "$outdir/iverilog.log"; fail "iverilog stopped"; }
vvp -n "$outdir/scan_shift.vvp" > "$outdir/vvp.log" 2>&1 || { tail -20 "$outdir/vvp.log"; fail "vvp stopped"; }
seconds=$(( $(date +%s) - start ))
grep '^scan_shift:' "$outdir/vvp.log" || true
echo "scan_shift: $level simulated in $seconds s"
grep -qx 'scan_shift: PASS' "$outdir/vvp.log" || fail "$level, see $outdir/vvp.log"
echo "scan_shift: $level PASS"
