#!/bin/bash
# Formal proofs for the mutants that no port-level test can kill
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
proof=${1:-}

# A sed script from tests/cases can stand in for the survivor's own change.
case $proof in
  age) change=${2:-$here/age_append_valid.sed} ;;
  evict) change=${2:-} ;;
  *) echo "usage: run.sh age|evict [CHANGE.sed] [OUT]" >&2; exit 2 ;;
esac
out=${3:-$root/build/mutants/$proof}
if [ -n "$change" ]; then
  change=$(cd "$(dirname "$change")" && pwd)/$(basename "$change")
fi

rm -rf "$out"
mkdir -p "$out"
cp "$here/icg.sv" "$here/$proof.sby" "$root/rtl/rop_clock_gate.sv" "$root/rtl/rop_pkg.sv" "$out/"

# Copies of the RTL with a few internal signals brought out to ports. Only the module
# name and the ports change, and the simulation checks are left out.
python3 - "$root/rtl" "$out" "$proof" <<'PY'
import sys
rtl, out, proof = sys.argv[1:]

def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit("probe: no single match for %r" % old)
    return text.replace(old, new)

def drop_checks(text):
    start = text.find("  // checks")
    return text if start < 0 else text[:start] + "endmodule\n"

if proof == "age":
    text = open(rtl + "/rop_combine_age.sv").read()
    text = edit(text, "  output logic [INDEX_BITS-1:0] head_index\n);",
                "  output logic [INDEX_BITS-1:0] head_index,\n"
                "  output logic [$clog2(SLOTS + 1)-1:0] probe_count,\n"
                "  output logic [SLOTS*INDEX_BITS-1:0] probe_slots\n);")
    text = edit(text, "  assign head_index = slot[0];\n",
                "  assign head_index = slot[0];\n"
                "  assign probe_count = count;\n"
                "  for (genvar p = 0; p < SLOTS; p++) begin : g_probe\n"
                "    assign probe_slots[p*INDEX_BITS +: INDEX_BITS] = slot[p];\n"
                "  end\n")
    for name in ("age_original", "age_mutant"):
        open(out + "/" + name + ".sv", "w").write(edit(text, "module rop_combine_age #(", "module %s #(" % name))
else:
    text = drop_checks(open(rtl + "/rop_evict_bank.sv").read())
    text = edit(text, "module rop_evict_bank\n", "module bank_probe\n")
    text = edit(text, "  output logic [1:0]                  block_row\n);",
                "  output logic [1:0]                  block_row,\n"
                "  output logic                        probe_land_valid,\n"
                "  output logic [1:0]                  probe_land_row,\n"
                "  output logic                        probe_full,\n"
                "  output logic [1:0]                  probe_slot_busy,\n"
                "  output logic                        probe_busy,\n"
                "  output logic [1:0]                  probe_row\n);")
    text = edit(text, "  // block buffer\n  assign complete_now",
                "  assign probe_land_valid = land_valid;\n"
                "  assign probe_land_row = land_row;\n"
                "  assign probe_full = full;\n"
                "  assign probe_slot_busy = slot_busy;\n"
                "  assign probe_busy = busy;\n"
                "  assign probe_row = row;\n\n"
                "  // block buffer\n  assign complete_now")
    open(out + "/bank_probe.sv", "w").write(text)
    text = open(rtl + "/rop_evict.sv").read()
    text = edit(text, "module rop_evict\n", "module evict_probe\n")
    text = edit(text, "  output logic                             empty\n);",
                "  output logic                             empty,\n"
                "  output logic [1:0]                       probe_copy_bank,\n"
                "  output logic                             probe_beat,\n"
                "  output logic [1:0]                       probe_land_valid,\n"
                "  output logic [1:0][1:0]                  probe_land_row,\n"
                "  output logic [1:0]                       probe_full,\n"
                "  output logic [1:0][1:0]                  probe_slot_busy,\n"
                "  output logic [1:0]                       probe_busy,\n"
                "  output logic [1:0][1:0]                  probe_row,\n"
                "  output logic                             probe_source,\n"
                "  output logic [5:0]                       probe_order_head,\n"
                "  output logic [5:0]                       probe_order_head_next,\n"
                "  output logic [5:0]                       probe_order_tail,\n"
                "  output logic [5:0]                       probe_order_count,\n"
                "  output logic [49:0]                      probe_order\n);")
    text = edit(text, "    rop_evict_bank #(", "    bank_probe #(")
    text = edit(text, "      .block_row(block_row[b])\n    );",
                "      .block_row(block_row[b]),\n"
                "      .probe_land_valid(probe_land_valid[b]),\n"
                "      .probe_land_row(probe_land_row[b]),\n"
                "      .probe_full(probe_full[b]),\n"
                "      .probe_slot_busy(probe_slot_busy[b]),\n"
                "      .probe_busy(probe_busy[b]),\n"
                "      .probe_row(probe_row[b])\n    );")
    text = edit(text, "  assign empty = order_count",
                "  assign probe_copy_bank = copy_bank;\n"
                "  assign probe_beat = beat;\n"
                "  assign probe_source = source;\n"
                "  assign probe_order_head = order_head;\n"
                "  assign probe_order_head_next = order_head_next;\n"
                "  assign probe_order_tail = order_tail;\n"
                "  assign probe_order_count = order_count;\n"
                "  assign probe_order = order;\n\n"
                "  assign empty = order_count")
    open(out + "/evict_probe.sv", "w").write(text)
PY

# the change under test
if [ "$proof" = age ]; then
  sed -f "$change" "$out/age_mutant.sv" > "$out/age_mutant.changed"
  mv "$out/age_mutant.changed" "$out/age_mutant.sv"
  if cmp -s "$out/age_original.sv" "$out/age_mutant.sv"; then
    echo "MUTANT PROOF FAIL: $change changes nothing" >&2
    exit 1
  fi
  cp "$here/age_miter.sv" "$out/"
else
  if [ -n "$change" ]; then
    cp "$out/evict_probe.sv" "$out/evict_probe.before"
    sed -f "$change" "$out/evict_probe.before" > "$out/evict_probe.sv"
    if cmp -s "$out/evict_probe.before" "$out/evict_probe.sv"; then
      echo "MUTANT PROOF FAIL: $change changes nothing" >&2
      exit 1
    fi
  fi
  cp "$here/evict_harness.sv" "$out/"
fi

# proof, then the covers that show the assumptions leave the cases open
cd "$out"
status=0
for task in prove cover; do
  if ! sby -f "$proof.sby" "$task" > "$task.log" 2>&1; then
    status=1
  fi
  grep -E "summary|DONE" "$task.log" || true
done
if [ $status -ne 0 ] || ! grep -q "DONE (PASS" prove.log || ! grep -q "DONE (PASS" cover.log; then
  echo "MUTANT PROOF FAIL: $proof"
  exit 1
fi
echo "MUTANT PROOF PASS: $proof"
