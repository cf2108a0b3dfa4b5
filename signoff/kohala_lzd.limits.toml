# Kohala-LZD sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 80,000 cells
cells = 160000

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# West edge: flit input, retry logic, credit return
[[timing.port]]
name = ["flit_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.305]

[[timing.port]]
name = ["retry_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["credit_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.270]

# East edge: output link and its ready
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.270]

# South edge: register port on cfg_clk, scan on scan_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# History macro power at full rate
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_bytes_per_cycle"
min = 32.0

# Outline fixed at RTL freeze: 205.200 x 164.160 um die, 1.25 times wider
# than tall, from the starting utilization of 60%
[[goal]]
figure = "die_area_um2"
max = 33690.0
