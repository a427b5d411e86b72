# Limits of the path inference engine
kind = "block"
kit = "asap7"

# Planned cells, corrected at ten banks to the first synthesis of the whole RTL
# (about 97,600); the size check allows half as much again
cells = 100000

[limits]
ir_drop_pct = 3

# Signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Longest crossing bound, one tap period
[timing]
max_delay_ns = 1.505

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tap*_clk"
modes = ["func"]
period_ns = 1.505
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift, one 200 MHz test clock
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# Port budgets
[[timing.port]]
name = "tap*_desc*"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "rec_t*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAM power for IR drop
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_64x64 = 2.0

# Offered load in G descriptors/s
[[goal]]
figure = "bench_throughput_gdps"
min = 2.656

# Release to stream without contention, in core cycles
[[goal]]
figure = "bench_record_latency_cycles"
max = 10

# Descriptors that one bank takes per core cycle when its queue never runs empty: the
# lowest of the rates over every window of 16,384 core cycles in at least 200,000 cycles
# of unbroken saturation, and over the whole of a flush pass written during it
[[goal]]
figure = "bench_bank_rate"
min = 0.5

# Outline of the frozen RTL, with the join banks' hold states, at 52% starting utilization
# and 1.3:1 (die 299.160 x 231.120 um), within about 1.5% either way
[[goal]]
figure = "die_area_um2"
min = 68100
max = 70200
