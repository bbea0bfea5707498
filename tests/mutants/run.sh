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
  combine_mask) change=${2:-$here/combine_mask_valid.sed} ;;
  *) echo "usage: run.sh age|evict|combine_mask [CHANGE.sed] [OUT]" >&2; exit 2 ;;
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
elif proof == "combine_mask":
    text = drop_checks(open(rtl + "/rop_combine.sv").read())
    text = edit(text, "module rop_combine\n", "module combine_probe\n")
    text = edit(text, "  output logic                               ev_merge\n);",
                "  output logic                               ev_merge,\n"
                "  output logic [COMBINE_ENTRIES-1:0]         probe_open,\n"
                "  output logic [COMBINE_ENTRIES-1:0]         probe_busy,\n"
                "  output logic [COMBINE_ENTRIES-1:0]         probe_match,\n"
                "  output logic [COMBINE_ENTRIES-1:0]         probe_target,\n"
                "  output logic [COMBINE_ENTRIES-1:0]         probe_background,\n"
                "  output logic [COMBINE_ENTRIES-1:0]         probe_load,\n"
                "  output logic [COMBINE_ENTRIES-1:0]         probe_mask_enable,\n"
                "  output logic [COMBINE_ENTRIES*16-1:0]      probe_mask,\n"
                "  output logic [COMBINE_ENTRIES*16-1:0]      probe_mask_next,\n"
                "  output logic                               probe_through,\n"
                "  output logic [15:0]                        probe_stage6_mask,\n"
                "  output logic                               probe_conflict,\n"
                "  output logic                               probe_bypass,\n"
                "  output logic                               probe_allocate,\n"
                "  output logic [ENTRY_BITS-1:0]              probe_alloc_entry,\n"
                "  output logic                               probe_stage7_open,\n"
                "  output logic [ENTRY_BITS-1:0]              probe_stage7_entry,\n"
                "  output logic [1:0]                         probe_candidate_valid,\n"
                "  output logic [1:0][BANK_BITS-1:0]          probe_candidate_index\n);")
    text = edit(text, "      .enable(load_here || merge_ready_here),\n",
                "      .enable(probe_mask_enable[e]),\n")
    text = edit(text, "    logic [15:0]                mask;\n",
                "    logic [15:0]                mask;\n"
                "    logic [15:0]                mask_next;\n")
    start = text.index("    always_ff @(posedge mask_clk) begin\n")
    end = text.index("\n    end\n", start) + len("\n    end\n")
    block = text[start:end]
    text = text[:start] + block.replace("always_ff @(posedge mask_clk)", "always_comb").replace("mask <= ", "mask_next = ") \
           + "\n    always_ff @(posedge mask_clk) begin\n      mask <= mask_next;\n    end\n" + text[end:]
    text = edit(text, "    assign entry_mask[e] = mask;\n",
                "    assign entry_mask[e] = mask;\n"
                "    assign probe_mask_enable[e] = load_here || merge_ready_here;\n"
                "    assign probe_load[e] = load_here;\n"
                "    assign probe_mask[16*e +: 16] = mask;\n"
                "    assign probe_mask_next[16*e +: 16] = mask_next;\n")
    text = edit(text, "  // combine SRAM write\n",
                "  assign probe_open = entry_open;\n"
                "  assign probe_busy = entry_busy;\n"
                "  assign probe_match = stage6_match;\n"
                "  assign probe_target = target;\n"
                "  assign probe_background = background_vector;\n"
                "  assign probe_through = stage6_through;\n"
                "  assign probe_stage6_mask = stage6_mask;\n"
                "  assign probe_conflict = conflict;\n"
                "  assign probe_bypass = bypass;\n"
                "  assign probe_allocate = allocate;\n"
                "  assign probe_alloc_entry = alloc_entry;\n"
                "  assign probe_stage7_open = stage7_open;\n"
                "  assign probe_stage7_entry = stage7_entry;\n"
                "  assign probe_candidate_valid = candidate_valid;\n"
                "  assign probe_candidate_index = candidate_index;\n\n"
                "  // combine SRAM write\n")
    open(out + "/combine_probe.sv", "w").write(text)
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
elif [ "$proof" = combine_mask ]; then
  cp "$out/combine_probe.sv" "$out/combine_probe.before"
  sed -f "$change" "$out/combine_probe.before" > "$out/combine_probe.sv"
  if cmp -s "$out/combine_probe.before" "$out/combine_probe.sv"; then
    echo "MUTANT PROOF FAIL: $change changes nothing" >&2
    exit 1
  fi
  cp "$root/rtl/rop_combine_free.sv" "$root/rtl/rop_combine_age.sv" "$here/combine_mask_harness.sv" "$out/"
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

# Proof, and the covers that show the assumptions leave the cases open. The combine
# proof adds a bounded run from reset, which gives a trace from reset when the
# induction fails. One sby call runs the tasks side by side on four threads at most,
# since separate calls on one file share its status database.
cd "$out"
tasks="prove cover"
if [ "$proof" = combine_mask ]; then
  tasks="prove cover bmc"
fi
status=0
if ! sby -j 4 -f "$proof.sby" $tasks > sby.log 2>&1; then
  status=1
fi
for task in $tasks; do
  cp "${proof}_$task/logfile.txt" "$task.log" 2>/dev/null || touch "$task.log"
  grep -E "summary|DONE" "$task.log" || true
  if ! grep -q "DONE (PASS" "$task.log"; then
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "MUTANT PROOF FAIL: $proof"
  exit 1
fi
echo "MUTANT PROOF PASS: $proof"
