# hiz_unit: the specification's limits

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells, held here at twice that as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is computed with these macro powers at 1 GHz
[power.macro_mw]
fakeram_256x128 = 6.0
fakeregfile_64x64 = 2.0

# clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# quad input, west
[[timing.port]]
name = ["quad_in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# result output, east
[[timing.port]]
name = ["res_out_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# tile store and reload links, north
[[timing.port]]
name = ["tile_out_*", "tile_in_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# APB registers, south
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload: stated cost over measured cycles, and uncontended latency
[[goal]]
figure = "bench_throughput_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline at RTL freeze: 2:1, 52% starting utilization of the frozen netlist with its macros
[[goal]]
figure = "die_area_um2"
max = 26340
