# The 1.0 GHz speed grade: the same RTL, flow and frozen abstract as the
# 900 MHz grade (signoff/iport.toml), built with GRADE=1000mhz into
# build-1000mhz/, with the core clock at 1.0 ns.
include = ["signoff/iport_1000mhz.limits.toml", "signoff/power_sources.toml"]
design = "design_1000mhz.json"

[files]
synth = "build-1000mhz/synth/iport.v"
def = "build-1000mhz/flow/eco.def"
gds = "build-1000mhz/flow/eco.gds"

[vars]
platform = "build-1000mhz/platform"

[platform]
lef = ["$platform/tech.lef", "$platform/cells.lef"]

[[mode]]
name = "func"
sdc = ["constraints/grade_1000mhz.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1000mhz.sdc", "constraints/shift.sdc"]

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
built = "build-1000mhz/flow/supply_sources.toml"

[[rebuilt]]
committed = "views/sram2p_256x*.l*"
built = "build-1000mhz/views/sram2p_256x*.l*"

[[coverage.exclude]]
module = "reset_sync"
text = ["test_mode ? rst_in_n : second_stage"]
reason = "test_mode is 0 in functional operation; the bypass acts only in scan test"

[[coverage.exclude]]
module = "request_control"
text = ["(open_length[owner] == 6'd63) ? 6'd63"]
reason = "the length is counted only for a packet not yet requested, which cannot leave, so at most R - 1 (41 at six VCs) of its words are buffered and the count never reaches 63"

# GOALS OF THIS GRADE
# The switch places the block 64 times in either grade, so the grade keeps
# the 900 MHz grade's count of placed cells: 56,000 for the logic, repair
# and hold buffers, and the 578 spare cells of the base layers (34 clusters
# of 17, the plan's section Spare cells). Synthesis at 1.0 ns maps some
# 260 cells more, which the grade's repairs, with SLVT cells to swap, take
# back.
[[goal]]
figure = "placed_cells"
max = 56578

# The block keeps 2.5% of each rail for its own drop in either grade, which
# leaves 0.5% between the switch's supply and the block's pins. The
# memories' power rises with the clock, so this grade's drop is the higher.
[[goal]]
figure = "ir_drop_pct"
max = 2.5

# One decision every two cycles also for a burst whose headers skip the full
# route queue: the worst of the overflow run's bursts, on two, three and
# eight VCs with the fullest VC first and on three to eight VCs in random
# order, at the grade's clocks.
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
command = "make GRADE=1000mhz bench-assert"
says = "skip_lookup: taken with no request on offer"

[[fault]]
name = "unknown_outputs_no_reset"
patch = "tests/cases/unknown_outputs_no_reset.patch"
command = "make GRADE=1000mhz -o build-1000mhz/flow/eco.v check-unknown-outputs"
says = "FAIL rtl credit_valid"

[[fault]]
name = "slvt_swap"
build = "make GRADE=1000mhz fault-slvt-swap"
command = "make GRADE=1000mhz -o build-1000mhz/flow/eco.odb check-slvt-share"
says = "FAIL SLVT share"
needs = ["build-1000mhz/flow/eco.odb"]

[[fault]]
name = "grid_extra_straps"
build = "make GRADE=1000mhz fault-grid-straps"
command = "make GRADE=1000mhz -o build-1000mhz/flow/eco.odb check-grid-share"
says = "FAIL grid share M6"
needs = ["build-1000mhz/flow/eco.odb"]

[[fault]]
name = "gds_with_m8"
build = "make GRADE=1000mhz fault-gds-m8"
command = "make GRADE=1000mhz -o build-1000mhz/flow/eco.gds check-gds-layers"
says = "FAIL layers above M7: M8"
needs = ["build-1000mhz/flow/eco.gds"]

[[fault]]
name = "floorplan_faults"
build = "make GRADE=1000mhz fault-floorplan"
command = "make GRADE=1000mhz -o build-1000mhz/flow/place.odb -o build-1000mhz/flow/floorplan.odb check-floorplan"
says = "FAIL data memory column"
needs = ["build-1000mhz/flow/place.odb", "build-1000mhz/flow/floorplan.odb"]

[[fault]]
name = "spares_region_removed"
build = "make GRADE=1000mhz fault-spares"
command = "make GRADE=1000mhz -o build-1000mhz/flow/eco.odb check-spares"
says = "FAIL spare distance"
needs = ["build-1000mhz/flow/eco.odb"]
