# Bad input for scripts/flat_timing.tcl: 3 pF on the top's ctrl_clk input net, which
# makes every ctrl_clk register late against core_clk.
# Usage: awk -f tests/cases/flat_slow_ctrl_clk.awk rop_write/parasitics/SS.spef > SS.spef

$1 ~ /^\*[0-9]+$/ && $2 == "ctrl_clk" { mapped = $1 }
$1 == "*D_NET" { inside = ($2 == "ctrl_clk" || $2 == mapped) }
inside && $1 == "1" && NF == 3 { $3 = 3000; inside = 0; changed = 1 }
{ print }
END {
  if (!changed) {
    print "flat_slow_ctrl_clk: no ctrl_clk net found" > "/dev/stderr"
    exit 1
  }
}
