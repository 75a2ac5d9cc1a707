include = "signoff/iport.limits.toml"
design = "design.json"

[files]
synth = "build/synth/iport.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[platform]
lef = ["build/platform/tech.lef", "build/platform/cells.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sram2p_256x64"
lef = "views/sram2p_256x64.lef"
lib = { typical = "views/sram2p_256x64.lib" }
model = ["views/sram2p_256x64.v"]

[[macro]]
name = "sram2p_256x32"
lef = "views/sram2p_256x32.lef"
lib = { typical = "views/sram2p_256x32.lib" }
model = ["views/sram2p_256x32.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds scan_en and test_mode at 0"
