#!/bin/bash
# Good and bad inputs of scripts/drc_gaps.sh
# Usage: tests/drc_gaps/run.sh OUTDIR
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/drc_gaps_case}
rm -rf "$out"
mkdir -p "$out"

verdict() {
  echo "drc_gaps_case: $*"
  [ "$1" = PASS ]
  exit
}

"${PYTHON_EXE:-python3}" "$root/tests/cases/drc_gaps_case.py" "$out/cases" || verdict FAIL "the cases were not written"

# clean case
"$root/scripts/drc_gaps.sh" "$out/cases/gaps_good.gds" gaps_good "$out/good" > "$out/good.txt" 2>&1
status=$?
tail -1 "$out/good.txt"
[ $status -eq 0 ] && tail -1 "$out/good.txt" | grep -q '^drc_gaps: PASS' || verdict FAIL "the good case does not pass"

# A marker is expected from every rule, and so on every layer.
"$root/scripts/drc_gaps.sh" "$out/cases/gaps_bad.gds" gaps_bad "$out/bad" > "$out/bad.txt" 2>&1
status=$?
tail -1 "$out/bad.txt"
[ $status -ne 0 ] && tail -1 "$out/bad.txt" | grep -q '^drc_gaps: FAIL ([0-9]* markers' || verdict FAIL "the bad case does not fail on its markers"
rows=$(grep -c -E '^(GAP|TIP)\.[A-Z0-9]+ +[0-9]+$' "$out/bad/drc_gaps.txt")
silent=$(awk '/^(GAP|TIP)\.[A-Z0-9]+ +[0-9]+$/ && $2 == 0 { printf "%s ", $1 }' "$out/bad/drc_gaps.txt")
[ "$rows" -gt 0 ] || verdict FAIL "no rule rows in $out/bad/drc_gaps.txt"
[ -z "$silent" ] || verdict FAIL "no marker from $silent"
for layer in M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6; do
  grep -q -E "^GAP\.$layer +[1-9]" "$out/bad/drc_gaps.txt" || verdict FAIL "no marker on $layer"
done

# missing GDS
"$root/scripts/drc_gaps.sh" "$out/cases/missing.gds" gaps_bad "$out/missing" > "$out/missing.txt" 2>&1
status=$?
tail -1 "$out/missing.txt"
[ $status -ne 0 ] && tail -1 "$out/missing.txt" | grep -q '^drc_gaps: FAIL' || verdict FAIL "a missing GDS does not fail"

verdict PASS
