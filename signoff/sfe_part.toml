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
model = ["tb/ddr5_phy_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sfe_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_part.sdc"]

# PORT BUDGETS
# Inputs and outputs of the partition against its pins, from the top's
# wires: -max from the farthest instance, -min from the nearest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.005, 0.160]
output_ns = [-0.045, 0.080]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.005, 5.0]
output_ns = [-0.045, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is 0 in function mode, so no chain samples scan_in"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, and the RTL ties scan_out low"
