kind = "block"
kit = "asap7"
cells = 128000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0

# CORE CLOCK
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# SCAN SHIFT
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# OUTLINE
# Fixed at RTL freeze, with the frozen netlist at 56% utilization.
[[goal]]
figure = "die_area_um2"
max = 24600
