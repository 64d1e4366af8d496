include = "signoff/sfe_part.limits.toml"
design = "designs/sfe_part.json"

[files]
synth = "build/sfe_part/synth/sfe_part.v"
def = "build/sfe_part/6_final.def"
gds = "build/sfe_part/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The bench runs the partition where it stands in the top, beside the PHY.
[[macro]]
name = "ddr5_phy"
lef = "views/ddr5_phy.lef"
model = ["tb/ddr5_phy_model.sv"]
lib = { slow = "views/ddr5_phy_ss.lib", typical = "views/ddr5_phy_tt.lib", fast = "views/ddr5_phy_ff.lib" }

# PARTITION BENCH
# The partition at its own ports, where out_ready can stay low while rows keep
# coming, so that trailers wait in u_result. The top's bench cannot do this,
# because the top gives a partition no new row until its last packet's header
# has reached the merge.
[[extra_bench]]
top = "sfe_part_tb"
files = ["tb/tb_phy_pkg.sv", "tb/tb_ref_pkg.sv", "tb/sfe_part_tb.sv"]
plusargs = ["+test=overflow", "+test=stalls", "+test=test_mode", "+test=filter_rate", "+test=filter_lanes", "+test=open_records", "+test=long_records", "+test=long_passing"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/sfe_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_part.sdc"]

# PORT BUDGETS
# The routed tops of runs 42 to 45, 54 and 56 with margin: -max from the
# farthest instance at the slow corner, -min from the nearest at the fast
# corner. Outputs come before the inputs that share their prefix.
[[timing.port]]
name = "row_free*"
modes = ["func"]
output_ns = [0.000, 0.500]

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.000, 0.330]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.025, 0.480]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.395]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [-0.010, 0.200]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.000, 0.575]

# In shift every port gets half the shift period, and hold keeps the
# functional figures.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 5.0]
output_ns = [0.010, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"
