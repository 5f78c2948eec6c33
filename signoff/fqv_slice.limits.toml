# FRI query verifier slice: targets from the specification
kind = "block"
kit = "asap7"
cells = 100000                     # planned 50,000 placed cells, doubled; synthesis at two lanes gave 75,308

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "M7"                   # seven-layer stack: nothing above M7
top_supply_layer = "M7"

[power]
corner = "SS"                     # the targets hold at SS, 0.63 V, 100 C
macro_mw = { fakeram_256x128 = 3.5, fakeram7_256x32 = 3.5, fakeram7_64x256 = 3.5 }   # each SRAM at full access

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["s_axis_*", "verdict_*"]   # neighbour streams, north and south
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"                         # test and other ports in func
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

# THROUGHPUT
[[goal]]
figure = "query_lane_cycles"       # 195 permutations at 112 cycles with 3 lanes, about 22,000 cycles a query
value = "bench_query_cycles * bench_lanes"
max = 66000

# OUTLINE
# Fixed at RTL freeze: 48% starting utilization of the two-lane netlist, about 5:1 (die 566.892 x 120.420 um).
[[goal]]
figure = "die_area_um2"
min = 68200
max = 68300
