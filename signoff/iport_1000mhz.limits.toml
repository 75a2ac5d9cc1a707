# 1.0 GHz speed grade of the same block: the same ports, outline, layers,
# grid share, drop and throughput as the 900 MHz grade, with the core clock
# at 1.0 ns. The receive clock follows the link rate and does not change.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer = "M7"                # seven-layer stack: M8 and M9 removed
top_supply_layer = "M7"

[power]
# The memories' figures of the 900 MHz grade, scaled with the core clock
# (4.0 and 2.5 mW at 900 MHz), since their power is that of their accesses
macro_mw.sram2p_256x64 = 4.45   # data buffer
macro_mw.sram2p_256x32 = 2.78   # sideband
macro_mw.fakeram7_256x32 = 2.78 # route tables

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs: one core period at most

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                 # 1.0 GHz at SS
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.28                # 781.25 MHz link receive clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# PORTS
# The switch's wires and the allocator across the die keep their delays at
# the faster grade, so the budgets stay in picoseconds as at 900 MHz.
[[timing.port]]
name = "link_*"                 # link ingress, west edge, on rx_clk
modes = ["func"]
input_ns = [0.0, 0.576]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "credit_*"               # credit return, west edge
modes = ["func"]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "xbar_*"                 # crossbar, east edge
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "alloc_*"                # central allocator, east edge
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "cbus_*"                 # switch credit bus, north edge
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"                      # scan ports, and every port while shifting
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_link_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_xbar_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_route_decisions_per_cycle"
min = 0.5

# Throughput with all traffic on one VC, as at a terminal port, where every
# packet arrives on VC 0: packets of two words or more for the link and the
# crossbar, single-word packets for the routing rate
[[goal]]
figure = "bench_one_vc_link_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_one_vc_xbar_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_one_vc_route_decisions_per_cycle"
min = 0.5

# OUTLINE
# The 900 MHz grade's outline, which the switch is laid out around: core
# 112.428 x 179.820 um inside a die of 116.748 x 184.140 um
[[goal]]
figure = "die_area_um2"
max = 21498.0
