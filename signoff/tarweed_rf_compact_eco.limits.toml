# Tarweed-RF compact derivative: the specification's limits for the packed-write revision, with the derivative's smaller outline in place of the 48% starting utilisation

kind = "block"
kit = "asap7"

# planned size about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock: 850 MHz in func, 100 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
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

# the derivative's outline: about 10% less than the specification's 20,776 um2, near-square
[[goal]]
figure = "die_area_um2"
max = 18700

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.8
max = 1.25
