kind = "block"
kit = "asap7"
cells = 100000

# CLOCKS
# The 1.125 GHz speed grade. Every other limit, the port budgets included, is the
# specification's at 1.0625 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = "pu_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "met_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hreadyout", "hresp", "hrdata*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER AND LAYERS
[limits]
ir_drop_pct = 2

[power]
macro_mw.fakeram7_128x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_event_cycles"
max = 128

[[goal]]
figure = "bench_max_latency_cycles"
max = 184

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# OUTLINE
# Fixed at RTL freeze: a 1.6:1 rectangle, die 172.141 by 107.588 um, from the frozen RTL's
# synthesized cells and SRAMs at 53% of the core.
[[goal]]
figure = "die_area_um2"
min = 18520.0
max = 18521.0
