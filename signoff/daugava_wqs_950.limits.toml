# Daugava-WQS, 950 MHz speed grade, one flat level, ASAP7 at SS 0.63 V 100 C
# every limit is the 850 MHz product's, except the core clock period
kind = "block"
kit = "asap7"

# about 48,000 instances planned, held here to twice that as a ceiling
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# 950 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "test_clk"
modes = ["capture", "shift"]
period_ns = 2.5

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0

# intake, west edge
[[timing.port]]
name = ["desc_valid", "desc_header*"]
modes = ["func"]
input_ns = [0.0, 0.42]

# completions, north edge
[[timing.port]]
name = ["cpl_valid", "cpl_record*"]
modes = ["func"]
input_ns = [0.0, 0.6]

# re-injection, east edge
[[timing.port]]
name = ["rel_valid", "rel_data*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# register ring, south edge, against ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan, south edge, each chain against its group's shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# uncontended completion-to-release latency, printed by the latency run
[[goal]]
figure = "bench_wake_latency_cycles"
max = 8

# completion records applied per 1,000 cycles in the sustained workload
[[goal]]
figure = "bench_cpl_per_kcycle"
min = 1000

# the product's outline: core 165.40 x 178.47 um, die 169.72 x 182.79 um
[[goal]]
figure = "die_area_um2"
max = 31024
