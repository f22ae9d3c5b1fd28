# tx_gso: limits from the specification, for both revisions

kind = "block"
kit = "asap7"

# planned 50,000 cells (54,000 in final); the ceiling allows for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# each SRAM counts 2.5 mW, since every macro is active in the workload
macro_mw = { fakeram_256x64 = 2.5, fakeram7_64x256 = 2.5, fakeram7_64x28 = 2.5 }

[timing]
# crossings between reg_clk and clk, and the asynchronous resets
max_delay_ns = 1.0

# clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets by interface

[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput and latency, from the bench's sustained workload

[[goal]]
figure = "bench_segment_cycles"
max = 25

[[goal]]
figure = "bench_header_latency"
max = 8

# outline, fixed at RTL freeze: the base's routed standard cells at 48 % of the core less the macros
[[goal]]
figure = "die_area_um2"
max = 43614
