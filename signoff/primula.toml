# Primula-MSU sign-off configuration of the top level
include = "signoff/primula.limits.toml"
design = "design.json"

[files]
synth = "build/primula/synth.v"
def = "build/primula/final.def"
gds = "build/primula/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout flow, so the RTL and the synthesized netlist leave scan_in unread and scan_out low"
