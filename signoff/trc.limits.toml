kind = "block"
kit = "asap7"
cells = 160000                 # twice the estimate of 80,000: a ceiling, not a target

[limits]
ir_drop_pct = 1.0              # the block's share of 2% per rail; the cluster keeps 1%

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 3.0  # every SRAM taken as active

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.68966            # 1.45 GHz
uncertainty_ns = [0.008, 0.0207]

[[timing.clock]]
name = ["atb_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Clocks, scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = ["core_clk", "atb_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, functional mode
[[timing.port]]
name = ["retire_data*"]
modes = ["func"]
input_ns = [0.0, 0.276]

[[timing.port]]
name = ["retire_stall"]
modes = ["func"]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["atb_*"]
modes = ["func"]
input_ns = [0.0, 0.563]
output_ns = [0.0, 0.563]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Port budgets, scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["ring_out*", "scan_out*"]
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

# Outline at the starting utilization of 55%: 49,135 um2 from the frozen netlist (cells with
# scan flops, padding and the SRAM hold allowance, plus the twenty SRAMs), rounded up to the
# 8.64 um reserved-track tile (475.20 x 103.68 um, 4.58:1)
[[goal]]
figure = "die_area_um2"
max = 49300.0
