include = ["signoff/iport.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/iport.v"
def = "build/flow/eco.def"
gds = "build/flow/eco.gds"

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

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/supply_sources.toml"

[[rebuilt]]
committed = "views/sram2p_256x*.l*"
built = "build/views/sram2p_256x*.l*"

[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? rst_in_n : second_stage"]
reason = "test_mode is 0 in functional operation; the bypass acts only in scan test"

[[coverage.exclude]]
module = "request_control"
text = ["(open_length[index] == 6'd63) ? 6'd63"]
reason = "the length is counted only for a packet not yet requested, which cannot leave, so at most R - 1 (41 at six VCs) of its words are buffered and the count never reaches 63"

[[coverage.exclude]]
module = "request_control"
text = ["route_fresh && route_in_time && route_paired_vc", "else if (deadline[index] != 2'd0)"]
reason = "the counter serves only the nine-cycle assertion; a queue result that arrives in its cycle 5 is requested at once, so the counter is never armed"
