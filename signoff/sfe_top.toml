include = ["signoff/sfe_top.limits.toml", "signoff/sfe_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/sfe_top/synth/sfe_top.v"
def = "build/sfe_top/6_final.def"
gds = "build/sfe_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ddr5_phy"
lef = "views/ddr5_phy.lef"
model = ["tb/ddr5_phy_model.sv"]
lib = { slow = "views/ddr5_phy_ss.lib", typical = "views/ddr5_phy_tt.lib", fast = "views/ddr5_phy_ff.lib" }

[[macro]]
name = "sfe_part"
lef = "views/sfe_part.lef"
gds = "build/sfe_part/6_final.gds"
lib = { slow = "views/sfe_part_ss.lib", typical = "views/sfe_part_tt.lib", fast = "views/sfe_part_ff.lib" }

# SECOND BENCH
# design.json lists twelve runs, the most that a bench may have, so the
# selective scan and the column constants run as a second bench of the same
# files.
[[extra_bench]]
top = "sfe_tb"
files = ["tb/tb_phy_pkg.sv", "tb/tb_ref_pkg.sv", "tb/tb_bench_pkg.sv", "tb/tb_controller.sv", "tb/tb_result_sink.sv", "tb/sfe_tb.sv"]
inc = ["tb"]
plusargs = ["+test=scan_select", "+test=constants"]
timescale = "1ns/1ps"

# The committed abstract against the one just written from the routed
# partition
[[rebuilt]]
committed = "views/sfe_part.lef"
built = "build/sfe_part/views/sfe_part.lef"

[[rebuilt]]
committed = "views/sfe_part_*.lib"
built = "build/sfe_part/views/sfe_part_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/sfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfe_top.sdc"]

# CLOCKS
[[timing.clock]]
name = "ck_ref"
period_ns = 0.357
uncertainty_ns = [0.008, 0.021]

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asserted at any time, released through u_core_reset_sync and u_apb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.armed", "u_core_reset_sync.rst_n"]
reason = "request and acknowledge levels, core ready and core reset, each into an sfe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_wdata", "u_apb.held_write", "u_apb.core_rdata", "u_apb.core_error"]
reason = "held until the far side's synchronizer has passed the request or the acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word addresses, so the two low address bits select nothing"

# ECC DECODERS
# The rtl check leaves the next states of the decoders' registers undecided
# (277 of them in the run of run 29), since synthesis rebuilds the syndrome
# XOR trees; the equivalence proof of the routed top in the flow
# covers them.
[[retimed]]
registers = ["u_ecc.*"]
reason = "synthesis restructures the syndrome and correction XOR trees, which the rtl check leaves undecided; the equivalence proof of the routed top in the flow covers them"

# SCAN
# The layout links each partition's chains into the top's, so the
# partitions' scan_in pins are driven from other nets than in the RTL.
# Nothing reads them while scan_en is 0, so they are held at 0 on both
# sides of the comparison.
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, the RTL ties scan_out low, and the partitions' scan inputs are rewired into the top's chains"
