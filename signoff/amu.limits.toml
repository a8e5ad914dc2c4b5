# Lamballe-AMU top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name = ["sc*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Torus ports and the sequencer pins; the catch-all in every mode
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_scan_cycles"
max = 256

[[goal]]
figure = "bench_arrival_rate"
min = 4.0

[[goal]]
figure = "bench_read_latency"
max = 6

[[goal]]
figure = "bench_arrival_latency"
max = 7

[[goal]]
figure = "bench_list_latency"
max = 700

# Outline: the die that the utilization targets give, from the frozen netlist's cell and SRAM area
# with scan cells and about 10% for trees and repair, at 54% in each slice and 52% in the exchange
[[goal]]
figure = "die_area_um2"
max = 110500
