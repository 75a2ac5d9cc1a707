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
text = ["(open_length[owner] == 6'd63) ? 6'd63"]
reason = "the length is counted only for a packet not yet requested, which cannot leave, so at most R - 1 (41 at six VCs) of its words are buffered and the count never reaches 63"

# GOALS OF THIS RELEASE
# The switch places the block 64 times, so the cells that hold repair adds
# on the scan chains count 64 times over. The block keeps 2.5% of each rail
# for its own drop, which leaves 0.5% between the switch's supply and the
# block's pins.
# The base layers hold 578 spare cells (34 clusters of 17, the plan's
# section Spare cells), so that a later fix can change metal only. They are
# placed cells too, and the goal rises by exactly that many: the logic,
# repair and hold buffers keep the 56,000 of the release before.
[[goal]]
figure = "placed_cells"
max = 56578

[[goal]]
figure = "ir_drop_pct"
max = 2.5

# One decision every two cycles also for a burst whose headers skip the full
# route queue: the worst of the overflow run's bursts, on two, three and
# eight VCs with the fullest VC first and on three to eight VCs in random
# order.
[[goal]]
figure = "bench_skipped_route_decisions_per_cycle"
min = 0.5

# FROZEN ABSTRACT
[frozen]
start = "flow/iport_pins.def"
keep = ["pins", "pin_order", "outline"]
reason = "the switch is laid out around 64 copies of the release 1.1 abstract, so the outline and every pin keep their shape, layer, edge and order while the logic behind them changes"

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

# PLANTED FAULTS OF THE PROJECT'S OWN CHECKS
[[fault]]
name = "assertion_fault"
patch = "tests/cases/assertion_fault.patch"
command = "make bench-assert"
says = "skip_lookup: taken with no request on offer"

[[fault]]
name = "unknown_outputs_no_reset"
patch = "tests/cases/unknown_outputs_no_reset.patch"
command = "make -o build/flow/eco.v check-unknown-outputs"
says = "FAIL rtl credit_valid"

[[fault]]
name = "slvt_swap"
build = "make fault-slvt-swap"
command = "make -o build/flow/eco.odb check-slvt-share"
says = "FAIL SLVT share"
needs = ["build/flow/eco.odb"]

[[fault]]
name = "grid_extra_straps"
build = "make fault-grid-straps"
command = "make -o build/flow/eco.odb check-grid-share"
says = "FAIL grid share M6"
needs = ["build/flow/eco.odb"]

[[fault]]
name = "gds_with_m8"
build = "make fault-gds-m8"
command = "make -o build/flow/eco.gds check-gds-layers"
says = "FAIL layers above M7: M8"
needs = ["build/flow/eco.gds"]

[[fault]]
name = "floorplan_faults"
build = "make fault-floorplan"
command = "make -o build/flow/place.odb -o build/flow/floorplan.odb check-floorplan"
says = "FAIL data memory column"
needs = ["build/flow/place.odb", "build/flow/floorplan.odb"]

[[fault]]
name = "spares_region_removed"
build = "make fault-spares"
command = "make -o build/flow/eco.odb check-spares"
says = "FAIL spare distance"
needs = ["build/flow/eco.odb"]
