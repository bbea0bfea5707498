# rop_write, the top, with rop_slice placed four times as a hardened block
include = "signoff/rop_write.limits.toml"
design = "designs/rop_write.json"

[files]
synth = "build/rop_write/results/asap7/rop_write/base/1_2_yosys.v"
odb = "build/rop_write/results/asap7/rop_write/base/6_final.odb"
gds = "build/rop_write/results/asap7/rop_write/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_write.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_write.shift.sdc"]

# The slice is a hardened block. Its views join here once the routed slice has
# them for every corner, so the top is judged on the slice's RTL ports until then.
[[macro]]
name = "rop_slice"

# SRAMs, in the slices and in the L2
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after floorplan, so the RTL ties scan_out low"
