include = ["signoff/iport.limits.toml", "signoff/power_sources.toml"]
design = "build/rehearsal/design.json"

[files]
synth = "build/rehearsal/synth/iport.v"
def = "build/rehearsal/flow/eco.def"
gds = "build/rehearsal/flow/eco.gds"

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

[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? rst_in_n : second_stage"]
reason = "test_mode is 0 in functional operation; the bypass acts only in scan test"

[[coverage.exclude]]
module = "request_control"
text = ["(open_length[owner] == 6'd63) ? 6'd63"]
reason = "the length is counted only for a packet not yet requested, which cannot leave, so at most R - 1 (41 at six VCs) of its words are buffered and the count never reaches 63"

# METAL-ONLY CHANGE
[frozen]
start = "build/flow/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the rehearsal change is made in the metal layers alone, on spare cells placed in the release's base layers, so every cell keeps its master and place and the abstract keeps its outline and pins"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.read_gray", "u_ingress.u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers: one bit changes per step, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.rx_side_active"]
reason = "level that the receive side is out of reset and has seen the core leave reset, synchronized into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry[*].word"]
to = ["u_ingress.u_fifo.read_word"]
reason = "FIFO storage is read only after the entry's write pointer has passed the two-stage synchronizer into clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_seen_sync.first_stage", "u_reset.u_core_seen_sync.second_stage", "u_reset.u_core_sync.first_stage", "u_reset.u_core_sync.second_stage"]
modes = ["func"]
reason = "core reset pin into its reset synchronizers in clk and in rx_clk"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_reset.u_rx_seen_sync.first_stage", "u_reset.u_rx_seen_sync.second_stage", "u_reset.u_rx_sync.first_stage", "u_reset.u_rx_sync.second_stage"]
modes = ["func"]
reason = "receive reset pin into its reset synchronizers in rx_clk and in clk"
