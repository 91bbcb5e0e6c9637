# Tarweed-RF 1 GHz speed grade: the specification's limits for the packed-write revision at a 1.000 ns core clock

kind = "block"
kit = "asap7"

# twice the estimate of about 50,000 cells, so that synthesis settings alone do not trip the size check
cells = 100000

[limits]
ir_drop_pct = 3

# each macro at the specification's 2.0 mW at 850 MHz, scaled to 1 GHz (the same energy per cycle)
[power]
macro_mw.fakeregfile_128x64 = 2.35

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock: 1 GHz in func, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# configuration ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets: the specification's delays, unchanged in ps, since the neighbours' logic and wires do
# not shrink with this block's clock
# issue port: the wave scheduler is adjacent
[[timing.port]]
name = ["issue_valid", "issue_data"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["issue_ready"]
modes = ["func"]
output_ns = [0.0, 0.470]

# operand bus to the lanes
[[timing.port]]
name = ["operand_valid", "operand_data"]
modes = ["func"]
output_ns = [0.0, 0.590]

# vector and scalar writeback from the far end of the lanes
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.650]

# configuration ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.0]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput of the workload run, conflict-free window
[[goal]]
figure = "bench_vector_ops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_uniform_ops_per_cycle"
min = 1.0

# the grade's purpose: one vector operation per nanosecond
[[goal]]
figure = "vector_ops_per_ns"
value = "bench_vector_ops_per_cycle / period_ns"
min = 1.0

# energy per core cycle at the workload, at most 5% above the 850 MHz grade's 144.9 pJ
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 152

# the 850 MHz grade's die, so that either grade fits the same slot
[[goal]]
figure = "die_width_um"
min = 157.03
max = 157.04

[[goal]]
figure = "die_height_um"
min = 132.29
max = 132.31

[[goal]]
figure = "die_area_um2"
max = 20776

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.8
max = 1.25
