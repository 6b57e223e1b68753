# Primula-MSU sign-off configuration of the 16-bank derivative
include = "signoff/primula16.limits.toml"
design = "design16.json"

# Run 21 took 131 minutes for 153,000 routed cells at patience 6, its timing audit about 90
# minutes a mode. The derivative has about 1.7 times the cells, so its audit is estimated at
# 150 minutes a mode and the whole run at about four hours.
patience = 10

[files]
synth = "build/primula16/synth.v"
def = "build/primula16/final.def"
gds = "build/primula16/final.gds"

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

[[allow]]
what = "constant_output"
names = [
    "rec_tdata[156]", "rec_tdata[157]", "rec_tdata[158]", "rec_tdata[159]", "rec_tdata[160]",
    "rec_tdata[161]", "rec_tdata[162]", "rec_tdata[163]", "rec_tdata[164]", "rec_tdata[165]",
    "rec_tdata[166]", "rec_tdata[167]", "rec_tdata[168]", "rec_tdata[169]", "rec_tdata[170]",
    "rec_tdata[171]", "rec_tdata[172]", "rec_tdata[173]", "rec_tdata[174]", "rec_tdata[175]",
    "rec_tdata[176]", "rec_tdata[177]", "rec_tdata[178]", "rec_tdata[179]", "rec_tdata[180]",
    "rec_tdata[181]", "rec_tdata[182]", "rec_tdata[183]", "rec_tdata[184]", "rec_tdata[185]",
    "rec_tdata[186]", "rec_tdata[187]", "rec_tdata[188]", "rec_tdata[189]", "rec_tdata[190]",
    "rec_tdata[191]", "rec_tdata[192]", "rec_tdata[193]", "rec_tdata[194]", "rec_tdata[195]",
    "rec_tdata[196]", "rec_tdata[197]", "rec_tdata[198]", "rec_tdata[199]", "rec_tdata[200]",
    "rec_tdata[201]", "rec_tdata[202]", "rec_tdata[203]", "rec_tdata[204]", "rec_tdata[205]",
    "rec_tdata[206]", "rec_tdata[207]", "rec_tdata[208]", "rec_tdata[209]", "rec_tdata[210]",
    "rec_tdata[211]", "rec_tdata[212]", "rec_tdata[213]", "rec_tdata[214]", "rec_tdata[215]",
    "rec_tdata[216]", "rec_tdata[217]", "rec_tdata[218]", "rec_tdata[219]", "rec_tdata[220]",
    "rec_tdata[221]", "rec_tdata[222]", "rec_tdata[223]", "rec_tdata[224]", "rec_tdata[225]",
    "rec_tdata[226]", "rec_tdata[227]", "rec_tdata[228]", "rec_tdata[229]", "rec_tdata[230]",
    "rec_tdata[231]", "rec_tdata[232]", "rec_tdata[233]", "rec_tdata[234]", "rec_tdata[235]",
    "rec_tdata[236]", "rec_tdata[237]", "rec_tdata[238]", "rec_tdata[239]", "rec_tdata[240]",
    "rec_tdata[241]", "rec_tdata[242]", "rec_tdata[243]", "rec_tdata[244]", "rec_tdata[245]",
    "rec_tdata[246]", "rec_tdata[247]", "rec_tdata[248]", "rec_tdata[249]", "rec_tdata[250]",
    "rec_tdata[251]", "rec_tdata[252]", "rec_tdata[253]", "rec_tdata[254]", "rec_tdata[255]"
]
reason = "the export stream is 256 bits wide and its bits 255 to 156 are reserved and always 0 (the interface specification, Export stream)"

# hand-off views committed with the layout that they were written from (make views-commit)
[[rebuilt]]
committed = "views/primula16.lef"
built = "build/primula16/views/primula16.lef"

[[rebuilt]]
committed = "views/primula16_ss.lib"
built = "build/primula16/views/primula16_ss.lib"

[[rebuilt]]
committed = "views/primula16_tt.lib"
built = "build/primula16/views/primula16_tt.lib"

[[rebuilt]]
committed = "views/primula16_ff.lib"
built = "build/primula16/views/primula16_ff.lib"
