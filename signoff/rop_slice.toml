# rop_slice, hardened once and placed four times in rop_write
include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/results/asap7/rop_slice/base/1_2_yosys.v"
odb = "build/rop_slice/results/asap7/rop_slice/base/6_final.odb"
gds = "build/rop_slice/results/asap7/rop_slice/base/6_final.gds"

# Metal and via gaps at any edge length, which the kit's deck leaves out at short
# edges (scripts/drc_gaps.drc)
[decks]
own = ["scripts/drc_gaps.drc"]

# Port budgets of the partition, the project's own (doc/plan.rst, Slice boundary):
# every port is a top flop's, up to 300 ps outside the slice.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[mode]]
name = "func"
sdc = ["constraints/rop_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice.shift.sdc"]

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
