# Tsessebe-IMPU block limits at 32 region lanes, from the block's specification
kind = "block"
kit = "asap7"

# ceiling at twice the 78,000-instance estimate, because synthesis settings alone move the count by half
cells = 156000

[limits]
ir_drop_pct = 3.0

[timing]
# reset inputs are asynchronous and bounded to one core period
max_delay_ns = 0.952

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ingress, west edge
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# egress, east edge
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite and interrupt, north edge
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in shift mode, timed against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# drivers and loads of every other port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power estimates for the IR-drop analysis
[power.macro_mw]
fakeram7_64x256 = 1.5
fakeram_256x128 = 1.5
fakeram7_256x32 = 0.8
fakeram_256x64 = 0.8
fakeram7_128x64 = 0.8

# sustained rate, as a percentage of the built lane count's one lookup every 32/LANES cycles
[[goal]]
figure = "bench_rate_pct"
min = 99.0

# payload rate of the sustained workload, whose requests carry 32/LANES beats
# or more, so that the built lane count can fill the 512-bit data path
[[goal]]
figure = "bench_payload_bits_per_cycle"
min = 507.0

# header in the ingress register to its first beat at the egress port, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 14

# requests per hundred cycles of the sustained workload, counted without the
# lane count, so that only 32 lanes take one request a cycle
[[goal]]
figure = "bench_request_rate_pct"
min = 99.0

# outline at 62% utilization of the frozen 32-lane netlist's 44,944 um2 of cells,
# scan flops, taps and macros, on the row and track grid's next step (72,734 um2)
[[goal]]
figure = "die_area_um2"
max = 72800.0
