#!/bin/bash
# Layout picture of an OpenROAD database: DEF from openroad, drawn by KLayout
# Usage: scripts/layout_picture.sh DATABASE.odb PICTURE.png [WIDTH HEIGHT]
set -euo pipefail

database=$(realpath "$1")
picture=$(realpath -m "$2")
width=${3:-1000}
height=${4:-560}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/def.tcl" <<TCL
read_db $database
write_def $work/layout.def
exit
TCL
openroad -no_splash -exit "$work/def.tcl" > "$work/def.log" 2>&1

lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs=$(ls "$lef"/asap7_tech_1x_201209.lef "$lef"/asap7sc7p5t_28_*_1x_220121a.lef "$lef"/asap7sc7p5t_DFF*.lef "$lef"/fakeram*.lef \
  | grep -v fakeram_256x128 | tr '\n' ',')
for extra in "${ROP_PICTURE_LEFS:-}"; do
  [ -n "$extra" ] && lefs="$lefs$extra,"
done
klayout -zz -r "$(dirname "$0")/layout_picture.py" -rd def="$work/layout.def" -rd lefs="${lefs%,}" \
  -rd out="$picture" -rd width="$width" -rd height="$height"
test -s "$picture"
