# Shavano-MIR limits from the specification, derivative with 1,024 mirrored contexts
kind = "block"
kit = "asap7"
cells = 118000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeram7_64x256 = 1.2
macro_mw.fakeram7_256x34 = 1.2

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# Clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Queue-manager ports
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rpl_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "flt_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Link ports
[[timing.port]]
name = "ltx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "lrx_*"
modes = ["func"]
input_ns = [0.0, 0.45]

# Peer fail
[[timing.port]]
name = "peer_fail"
modes = ["func"]
input_ns = [0.0, 0.55]

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.25]

# Port environment in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_tx_delta_cycles"
max = 6.0

[[goal]]
figure = "bench_rx_delta_cycles"
max = 6.0

[[goal]]
figure = "bench_replay_context_cycles"
max = 2.0

[[goal]]
figure = "bench_filter_latency_cycles"
max = 5

# Outline fixed at RTL freeze: 455.76 x 227.88 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 103858.6
