#!/bin/bash
# Full-die metal and via gaps of a GDS, from scripts/drc_gaps.drc
# Usage: scripts/drc_gaps.sh GDS TOPCELL OUTDIR
set -uo pipefail

fail() {
  echo "drc_gaps: FAIL ($*)"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/drc_gaps.sh GDS TOPCELL OUTDIR"
gds=$1
top=$2
out=$3
deck=$(cd "$(dirname "$0")" && pwd)/drc_gaps.drc
[ -s "$gds" ] || fail "no GDS at $gds"
mkdir -p "$out" || fail "cannot write $out"
report=$(cd "$out" && pwd)/drc_gaps.lyrdb
rm -f "$report" "$out/drc_gaps.txt"

# deck run
limit=${DRC_GAPS_TIMEOUT:-3600}
start=$SECONDS
timeout "$limit" klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd top_cell="$top" -rd report="$report" \
  > "$out/drc_gaps.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "klayout timed out after $limit s, see $out/drc_gaps.log"
[ $status -eq 0 ] || fail "klayout exit $status, see $out/drc_gaps.log"
grep -q '^ERROR' "$out/drc_gaps.log" && fail "klayout reported an error, see $out/drc_gaps.log"
[ -s "$report" ] || fail "no report at $report"
echo "klayout: $((SECONDS - start)) s on $gds"

# Every rule of the deck must have its category, empty or not, so that a rule that
# did not run is seen. A category that is not listed here fails as well.
rules="GAP.M1 GAP.M2 GAP.M3 GAP.M4 GAP.M5 GAP.M6 GAP.M7 GAP.V1 GAP.V2 GAP.V3 GAP.V4 GAP.V5 GAP.V6 TIP.M4 TIP.M5 TIP.M6 TIP.M7"

python3 - "$report" "$top" "$gds" "$out/drc_gaps.txt" $rules <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

report, top, gds, summary = sys.argv[1:5]
rules = sys.argv[5:]


def fail(reason):
    print("drc_gaps: FAIL (%s)" % reason)
    sys.exit(1)


try:
    root = ET.parse(report).getroot()
except (ET.ParseError, OSError) as error:
    fail("unreadable report %s: %s" % (report, error))
if root.tag != "report-database":
    fail("%s is not a KLayout report database" % report)

categories = [category.findtext("name") for category in root.findall("categories/category")]
missing = [rule for rule in rules if rule not in categories]
unknown = [name for name in categories if name not in rules]
if missing:
    fail("no category for %s in %s" % (" ".join(missing), report))
if unknown:
    fail("unknown category %s in %s" % (" ".join(unknown), report))

# Markers are flattened by the deck, so every item belongs to the top cell and its
# coordinates are the die's, in um.
number = r"(-?[0-9.]+(?:e-?[0-9]+)?)"
edge = r"\(%s,%s;%s,%s\)" % (number, number, number, number)
edge_pair = re.compile(r"^edge-pair: %s[|/]%s$" % (edge, edge))
markers = {rule: [] for rule in rules}
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell")
    values = [value.text or "" for value in item.iter("value")]
    if category not in markers:
        fail("item of unknown category '%s'" % category)
    if cell != top:
        fail("%s marker in cell %s, not in the top cell %s" % (category, cell, top))
    match = edge_pair.match(values[0].strip()) if len(values) == 1 else None
    if not match:
        fail("unparsed %s item: %s" % (category, " ".join(values)))
    x = [float(value) for value in match.groups()[0::2]]
    y = [float(value) for value in match.groups()[1::2]]
    markers[category].append(((min(x) + max(x)) / 2, (min(y) + max(y)) / 2))

total = sum(len(places) for places in markers.values())
with open(summary, "w") as text:
    text.write("%s (%s)\n\n" % (gds, top))
    text.write("%-8s %8s\n" % ("rule", "markers"))
    for rule in rules:
        text.write("%-8s %8d\n" % (rule, len(markers[rule])))
    for rule in rules:
        if markers[rule]:
            text.write("\n%s, first places in um\n" % rule)
            for x, y in markers[rule][:20]:
                text.write("  (%.4f, %.4f)\n" % (x, y))
print(open(summary).read(), end="")

if total:
    counts = ", ".join("%s %d" % (rule, len(markers[rule])) for rule in rules if markers[rule])
    fail("%d markers: %s" % (total, counts))
print("drc_gaps: PASS (%d rules, 0 markers, %s)" % (len(rules), gds))
PY
