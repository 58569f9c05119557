# Ghaghara-FDP engine: the specification's limits for the level "ghaghara_eco1", the first functional ECO of "ghaghara", which keeps every limit of the frozen design

kind = "block"
kit = "asap7"

# a ceiling, twice the estimated 50,000 cells, because synthesis settings alone move the count by half;
# the size check allows 1.5 times this at synthesis, and the placed count is the project's own figure
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 0.8889

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# frame distributor, at the far end of the column
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# sub-DAC serializer
[[timing.port]]
name = ["out_even_valid", "out_even_data", "out_odd_valid", "out_odd_data"]
modes = ["func"]
output_ns = [0.0, 0.355]

# APB
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# test ports in functional mode, beside the data ports of their edge
[[timing.port]]
name = ["scan_in", "scan_apb_in", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.445]
optional = true

[[timing.port]]
name = ["scan_out", "scan_apb_out"]
modes = ["func"]
output_ns = [0.0, 0.355]
optional = true

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# outside drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5 }

# one frame every N/2 cycles (64 cycles at 128 points, 1.5 new samples per cycle)
[[goal]]
figure = "frame_interval_ratio"
value = "2 * bench_frame_interval_cycles / bench_transform_points"
max = 1.0

[[goal]]
figure = "new_samples_per_cycle"
value = "(bench_transform_points - 32) / bench_frame_interval_cycles"
min = 1.0

# fixed latency, at most 360 cycles, in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 360

[[goal]]
figure = "latency_spread_over_runs"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# the solver finishes every pair within 1,200 cycles of a trigger, in every run
[[goal]]
figure = "bench_max_solver_cycles"
max = 1200

# outline fixed at RTL freeze: 53% utilisation at 5:1 gives a core of 359.10 x 71.82 um and a die of 361.26 x 73.98 um
[[goal]]
figure = "die_area_um2"
min = 26725
max = 26727
