#!/bin/sh
# Worst slack at the top's boundary, between the clocks and at the ports, from its sign-off timing tables
# Usage: scripts/boundary_margins.sh SIGNOFF_DIR (build/signoff/rop_write)
set -e
if [ $# -ne 1 ]; then
  echo "usage: boundary_margins.sh SIGNOFF_DIR" >&2
  exit 2
fi

# A slack row holds the check, the slack in ns, the endpoint and the startpoint of one
# endpoint's worst path, so a crossing or a port path shows only where it is that
# endpoint's worst. The slave (u_csr_slave) is the only ctrl_clk logic, and a port's
# name has neither a slash nor a dot.
for corner in SS TT FF; do
  table=$1/timing/func/$corner/sta.tsv
  if [ ! -s "$table" ]; then
    echo "boundary_margins: cannot read $table" >&2
    exit 1
  fi
  awk -F'\t' -v corner=$corner '
    function note(key, slack, path) {
      if (!(key in worst) || slack < worst[key]) { worst[key] = slack; where[key] = path }
      if (slack < 0) failing[key]++
    }
    $1 != "slack" { next }
    { check = ($3 == "hold" || $3 == "output hold") ? "hold" : "setup"; path = $7 " -> " $6 }
    $7 ~ /^u_csr_slave/ && $6 !~ /^u_csr_slave/ && $6 ~ /[\/.]/ { note("ctrl_to_core " check, $5, path) }
    $6 ~ /^u_csr_slave/ && $7 !~ /^u_csr_slave/ && $7 ~ /[\/.]/ { note("core_to_ctrl " check, $5, path) }
    $7 !~ /[\/.]/ { note("input " check, $5, path) }
    $6 !~ /[\/.]/ { note("output " check, $5, path) }
    END {
      n = split("ctrl_to_core setup,ctrl_to_core hold,core_to_ctrl setup,core_to_ctrl hold,input setup,input hold,output setup,output hold", keys, ",")
      for (i = 1; i <= n; i++) {
        if (!(keys[i] in worst)) { print "boundary_margins: no " keys[i] " path at " corner > "/dev/stderr"; exit 1 }
        printf "%s %s %.1f ps, %d endpoints below 0, %s\n", corner, keys[i], worst[keys[i]] * 1000, failing[keys[i]], where[keys[i]]
      }
    }' "$table"
done
