# flamenco_fm: the feature matcher, top level over four fm_slice partitions

kind = "block"
kit = "asap7"
cells = 36000                      # twice the planned 18,000 of top-level logic

[timing]
max_delay_ns = 1.111               # crossings between clk and ring_clk, and asynchronous inputs

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.033]

# Fill stream, west
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Result stream, east
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Register ring, south
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan and every other port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port in func takes the tighter stream budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; each slice has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_128x64 = 0.8

# Throughput and latency, from the sustained workload run
[[goal]]
figure = "bench_search_cycles"     # mean cycles per 128-candidate query on one engine
max = 288

[[goal]]
figure = "bench_latency_slice0"    # contention-free request to merge, in cycles
max = 19

[[goal]]
figure = "bench_latency_slice1"
max = 19

[[goal]]
figure = "bench_latency_slice2"
max = 19

[[goal]]
figure = "bench_latency_slice3"
max = 19

[[goal]]
figure = "bench_latency_spread"    # equal for every slice
max = 0

# Outline at 4:3 around four slices, the centre column and the spine
[[goal]]
figure = "die_area_um2"            # 491.076 x 368.280 um
max = 180854
