# DORADO-2SB slice, paired tap bank derivative: limits of the specification
kind = "block"
kit = "asap7"

# Size ceiling: twice the planned 30,000 cells, since synthesis settings
# alone move the count by half
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Specified SRAM power: a paired tap bank holds two streams' banks of
# 1.5 mW each
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 2.0
fakeram7_64x256 = 1.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency at four lanes
[[goal]]
figure = "bench_cycles_per_vector"
max = 16

[[goal]]
figure = "bench_latency_cycles"
max = 28

# Outline: the tall derivative's, taller than wide and at most 1.5:1, with
# the released block's die area (155.304 x 104.490 um at the start
# utilization of 56%) as its ceiling
[[goal]]
figure = "die_area_um2"
max = 16228
