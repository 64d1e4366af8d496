kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.ddr5_phy = 70.0

# CORE CLOCK
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# APB
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# SCAN SHIFT
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# DFI PASS-THROUGH
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# RESULT STREAM
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.285]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# OUTLINE
# The L outline, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 181000

# THROUGHPUT
[[goal]]
figure = "bench_scan_bits_per_cycle"
min = 230
