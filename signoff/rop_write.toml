# rop_write, the top, with rop_slice placed four times as a hardened block
include = "signoff/rop_write.limits.toml"
design = "designs/rop_write.json"

# ctrl_clk is core_clk divided by two in the clock generator, with each rising edge on
# a rising edge of core_clk, and both are timed together in one SDC (the plan,
# "Clocking"): the paths between them are timed, not synchronised.
related_clocks = [["core_clk", "ctrl_clk"]]

# a build folder other than the main one: -D build=build/NAME; the slice's timing
# views, -D slice_views=FOLDER (CI's early run takes the placed slice's)
[vars]
build = "build"
slice_views = "$build/rop_slice/views"

[files]
synth = "$build/rop_write/results/asap7/rop_write/base/1_2_yosys.v"
odb = "$build/rop_write/results/asap7/rop_write/base/6_final.odb"
gds = "$build/rop_write/results/asap7/rop_write/base/6_final.gds"

# Metal and via gaps at any edge length, which the kit's deck leaves out at short
# edges (scripts/drc_gaps.drc)
[decks]
own = ["scripts/drc_gaps.drc"]

# Ports that the interface leaves unused or fixed (the interface, "West quad
# ports", "Fill port", "North AXI4-Lite port" and "Registers")
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = ["fill_araddr[0]", "fill_araddr[1]", "fill_araddr[2]", "fill_araddr[3]"]
reason = "fill reads are single 16-byte beats, 16-byte aligned"

[[allow]]
what = "constant_output"
names = ["fill_arid[3]"]
reason = "fill IDs are 0 to 7 (slice, and residency or tile-table line); IDs 8 to 15 are not used"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "registers are 32-bit words; the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]"]
reason = "no register has a field in bits 30 to 28"

[[allow]]
what = "unread_input"
names = ["fill_rresp[0]"]
reason = "OKAY and EXOKAY install and SLVERR and DECERR are errors, so only bit 1 decides"

[[allow]]
what = "unread_input"
names = ["quad0_addr[0]", "quad0_addr[1]", "quad0_addr[2]", "quad0_addr[3]",
         "quad1_addr[0]", "quad1_addr[1]", "quad1_addr[2]", "quad1_addr[3]",
         "quad2_addr[0]", "quad2_addr[1]", "quad2_addr[2]", "quad2_addr[3]",
         "quad3_addr[0]", "quad3_addr[1]", "quad3_addr[2]", "quad3_addr[3]"]
reason = "a quad is 16 bytes at a 16-byte aligned address: bits 3:0 are ignored"

[[mode]]
name = "func"
sdc = ["constraints/rop_write.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_write.shift.sdc"]

# The slice is a hardened block, with the views of the routed slice, one corner a
# view.
[[macro]]
name = "rop_slice"
lef = "$slice_views/rop_slice.lef"
gds = "$build/rop_slice/results/asap7/rop_slice/base/6_final.gds"
lib = { slow = "$slice_views/rop_slice_slow.lib", typical = "$slice_views/rop_slice_typical.lib", fast = "$slice_views/rop_slice_fast.lib" }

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

# Feed points. The specification gives no bump map, so we assume one that gives each
# rail a bump about every 50 um: VDD and VSS bumps alternate along x on every M9
# strap (21.6 um pitch), so a rail has a bump every 43.2 um in x, and the rows are
# 50 um apart. A bump's pad is 16 um across and feeds its strap at three points
# 6 um apart.
[power]
sources.VDD = [
  ["M9", 5.08, 25.92], ["M9", 5.08, 31.92], ["M9", 5.08, 37.92],
  ["M9", 48.28, 25.92], ["M9", 48.28, 31.92], ["M9", 48.28, 37.92],
  ["M9", 91.48, 25.92], ["M9", 91.48, 31.92], ["M9", 91.48, 37.92],
  ["M9", 134.68, 25.92], ["M9", 134.68, 31.92], ["M9", 134.68, 37.92],
  ["M9", 177.88, 25.92], ["M9", 177.88, 31.92], ["M9", 177.88, 37.92],
  ["M9", 221.08, 25.92], ["M9", 221.08, 31.92], ["M9", 221.08, 37.92],
  ["M9", 264.28, 25.92], ["M9", 264.28, 31.92], ["M9", 264.28, 37.92],
  ["M9", 307.48, 25.92], ["M9", 307.48, 31.92], ["M9", 307.48, 37.92],
  ["M9", 350.68, 25.92], ["M9", 350.68, 31.92], ["M9", 350.68, 37.92],
  ["M9", 393.88, 25.92], ["M9", 393.88, 31.92], ["M9", 393.88, 37.92],
  ["M9", 5.08, 75.92], ["M9", 5.08, 81.92], ["M9", 5.08, 87.92],
  ["M9", 48.28, 75.92], ["M9", 48.28, 81.92], ["M9", 48.28, 87.92],
  ["M9", 91.48, 75.92], ["M9", 91.48, 81.92], ["M9", 91.48, 87.92],
  ["M9", 134.68, 75.92], ["M9", 134.68, 81.92], ["M9", 134.68, 87.92],
  ["M9", 177.88, 75.92], ["M9", 177.88, 81.92], ["M9", 177.88, 87.92],
  ["M9", 221.08, 75.92], ["M9", 221.08, 81.92], ["M9", 221.08, 87.92],
  ["M9", 264.28, 75.92], ["M9", 264.28, 81.92], ["M9", 264.28, 87.92],
  ["M9", 307.48, 75.92], ["M9", 307.48, 81.92], ["M9", 307.48, 87.92],
  ["M9", 350.68, 75.92], ["M9", 350.68, 81.92], ["M9", 350.68, 87.92],
  ["M9", 393.88, 75.92], ["M9", 393.88, 81.92], ["M9", 393.88, 87.92],
  ["M9", 5.08, 125.92], ["M9", 5.08, 131.92], ["M9", 5.08, 137.92],
  ["M9", 48.28, 125.92], ["M9", 48.28, 131.92], ["M9", 48.28, 137.92],
  ["M9", 91.48, 125.92], ["M9", 91.48, 131.92], ["M9", 91.48, 137.92],
  ["M9", 134.68, 125.92], ["M9", 134.68, 131.92], ["M9", 134.68, 137.92],
  ["M9", 177.88, 125.92], ["M9", 177.88, 131.92], ["M9", 177.88, 137.92],
  ["M9", 221.08, 125.92], ["M9", 221.08, 131.92], ["M9", 221.08, 137.92],
  ["M9", 264.28, 125.92], ["M9", 264.28, 131.92], ["M9", 264.28, 137.92],
  ["M9", 307.48, 125.92], ["M9", 307.48, 131.92], ["M9", 307.48, 137.92],
  ["M9", 350.68, 125.92], ["M9", 350.68, 131.92], ["M9", 350.68, 137.92],
  ["M9", 393.88, 125.92], ["M9", 393.88, 131.92], ["M9", 393.88, 137.92],
  ["M9", 5.08, 175.92], ["M9", 5.08, 181.92], ["M9", 5.08, 187.92],
  ["M9", 48.28, 175.92], ["M9", 48.28, 181.92], ["M9", 48.28, 187.92],
  ["M9", 91.48, 175.92], ["M9", 91.48, 181.92], ["M9", 91.48, 187.92],
  ["M9", 134.68, 175.92], ["M9", 134.68, 181.92], ["M9", 134.68, 187.92],
  ["M9", 177.88, 175.92], ["M9", 177.88, 181.92], ["M9", 177.88, 187.92],
  ["M9", 221.08, 175.92], ["M9", 221.08, 181.92], ["M9", 221.08, 187.92],
  ["M9", 264.28, 175.92], ["M9", 264.28, 181.92], ["M9", 264.28, 187.92],
  ["M9", 307.48, 175.92], ["M9", 307.48, 181.92], ["M9", 307.48, 187.92],
  ["M9", 350.68, 175.92], ["M9", 350.68, 181.92], ["M9", 350.68, 187.92],
  ["M9", 393.88, 175.92], ["M9", 393.88, 181.92], ["M9", 393.88, 187.92],
]
sources.VSS = [
  ["M9", 24.68, 25.92], ["M9", 24.68, 31.92], ["M9", 24.68, 37.92],
  ["M9", 67.88, 25.92], ["M9", 67.88, 31.92], ["M9", 67.88, 37.92],
  ["M9", 111.08, 25.92], ["M9", 111.08, 31.92], ["M9", 111.08, 37.92],
  ["M9", 154.28, 25.92], ["M9", 154.28, 31.92], ["M9", 154.28, 37.92],
  ["M9", 197.48, 25.92], ["M9", 197.48, 31.92], ["M9", 197.48, 37.92],
  ["M9", 240.68, 25.92], ["M9", 240.68, 31.92], ["M9", 240.68, 37.92],
  ["M9", 283.88, 25.92], ["M9", 283.88, 31.92], ["M9", 283.88, 37.92],
  ["M9", 327.08, 25.92], ["M9", 327.08, 31.92], ["M9", 327.08, 37.92],
  ["M9", 370.28, 25.92], ["M9", 370.28, 31.92], ["M9", 370.28, 37.92],
  ["M9", 413.48, 25.92], ["M9", 413.48, 31.92], ["M9", 413.48, 37.92],
  ["M9", 24.68, 75.92], ["M9", 24.68, 81.92], ["M9", 24.68, 87.92],
  ["M9", 67.88, 75.92], ["M9", 67.88, 81.92], ["M9", 67.88, 87.92],
  ["M9", 111.08, 75.92], ["M9", 111.08, 81.92], ["M9", 111.08, 87.92],
  ["M9", 154.28, 75.92], ["M9", 154.28, 81.92], ["M9", 154.28, 87.92],
  ["M9", 197.48, 75.92], ["M9", 197.48, 81.92], ["M9", 197.48, 87.92],
  ["M9", 240.68, 75.92], ["M9", 240.68, 81.92], ["M9", 240.68, 87.92],
  ["M9", 283.88, 75.92], ["M9", 283.88, 81.92], ["M9", 283.88, 87.92],
  ["M9", 327.08, 75.92], ["M9", 327.08, 81.92], ["M9", 327.08, 87.92],
  ["M9", 370.28, 75.92], ["M9", 370.28, 81.92], ["M9", 370.28, 87.92],
  ["M9", 413.48, 75.92], ["M9", 413.48, 81.92], ["M9", 413.48, 87.92],
  ["M9", 24.68, 125.92], ["M9", 24.68, 131.92], ["M9", 24.68, 137.92],
  ["M9", 67.88, 125.92], ["M9", 67.88, 131.92], ["M9", 67.88, 137.92],
  ["M9", 111.08, 125.92], ["M9", 111.08, 131.92], ["M9", 111.08, 137.92],
  ["M9", 154.28, 125.92], ["M9", 154.28, 131.92], ["M9", 154.28, 137.92],
  ["M9", 197.48, 125.92], ["M9", 197.48, 131.92], ["M9", 197.48, 137.92],
  ["M9", 240.68, 125.92], ["M9", 240.68, 131.92], ["M9", 240.68, 137.92],
  ["M9", 283.88, 125.92], ["M9", 283.88, 131.92], ["M9", 283.88, 137.92],
  ["M9", 327.08, 125.92], ["M9", 327.08, 131.92], ["M9", 327.08, 137.92],
  ["M9", 370.28, 125.92], ["M9", 370.28, 131.92], ["M9", 370.28, 137.92],
  ["M9", 413.48, 125.92], ["M9", 413.48, 131.92], ["M9", 413.48, 137.92],
  ["M9", 24.68, 175.92], ["M9", 24.68, 181.92], ["M9", 24.68, 187.92],
  ["M9", 67.88, 175.92], ["M9", 67.88, 181.92], ["M9", 67.88, 187.92],
  ["M9", 111.08, 175.92], ["M9", 111.08, 181.92], ["M9", 111.08, 187.92],
  ["M9", 154.28, 175.92], ["M9", 154.28, 181.92], ["M9", 154.28, 187.92],
  ["M9", 197.48, 175.92], ["M9", 197.48, 181.92], ["M9", 197.48, 187.92],
  ["M9", 240.68, 175.92], ["M9", 240.68, 181.92], ["M9", 240.68, 187.92],
  ["M9", 283.88, 175.92], ["M9", 283.88, 181.92], ["M9", 283.88, 187.92],
  ["M9", 327.08, 175.92], ["M9", 327.08, 181.92], ["M9", 327.08, 187.92],
  ["M9", 370.28, 175.92], ["M9", 370.28, 181.92], ["M9", 370.28, 187.92],
  ["M9", 413.48, 175.92], ["M9", 413.48, 181.92], ["M9", 413.48, 187.92],
]
