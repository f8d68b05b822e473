# ACTON-MCE limits from the specification
kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed cells
cells = 100000

# Static drop is linear in current, so 3% at 1.25 times the workload's power
# is 2.4% at the power that sign-off measures.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 for the bump mesh
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Fabric clock, asynchronous to the core clock
[[timing.clock]]
name = "hclk"
modes = ["func", "shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Staggered shift clocks, 2.5 ns apart
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Link port
[[timing.port]]
name = "lnk_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# NIC message port
[[timing.port]]
name = "nic_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port, clocks included, is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the full-rate workload, 16 GB/s each way
[[goal]]
figure = "bench_h2n_bytes_per_ns"
min = 16.0

[[goal]]
figure = "bench_n2h_bytes_per_ns"
min = 16.0

# Snoop in to response out without contention
[[goal]]
figure = "bench_max_snoop_latency_cycles"
max = 6

# Outline at RTL freeze: 280 x 280 um with the north-east quarter notched,
# which puts the synthesized cells, taps and SRAMs at 52% of the L
[[goal]]
figure = "die_area_um2"
max = 78400
