include = "signoff/bolan_sched_1g2.limits.toml"
name = "bolan_sched-1g2"
design = "grade/design.json"
patience = 3

[files]
synth = "build/grade/flow/synth/bolan_sched.v"
def = "build/grade/flow/orfs/results/asap7/bolan_sched/base/9_spares.def"
gds = "build/grade/flow/orfs/results/asap7/bolan_sched/base/9_spares.gds"

# The grade's own routed database before the spare stage, which changes it only by its
# spare groups, their tie nets and the fill that they cover
[frozen]
start = "build/grade/flow/orfs/results/asap7/bolan_sched/base/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the grade's spare stage adds spare groups to its own routed database for later metal-only changes"

# Spare stage targets of the specification
[[goal]]
figure = "cells_added"
max = 5922

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2961

# Kit trimmed to M7 at build time
[platform]
lef = ["build/grade/flow/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/grade/flow/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/grade/flow/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/grade/flow/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# Port drive and load, and the budgets of the test ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bolan_sched_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bolan_sched_1g2_shift.sdc"]

# Backlog memory
[[macro]]
name = "fakeram_32x46"
model = ["model/fakeram_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after the first placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["sched_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and pass a two-flop synchronizer of their own domain"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "two lockup latches where one scan chain passes from the sched_clk tree into the cfg_clk tree and back"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_level*"]
reason = "the register request level crosses into sched_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.request_addr*", "u_csr_port.request_write*", "u_csr_port.request_wdata*"]
reason = "address, direction and data are held by the four-phase handshake and copied once the synchronized request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.ack_level*", "u_csr.request_last*", "u_slot_timer.reset_hold*"]
reason = "the acknowledge level, the request echo and the scheduler reset state cross into cfg_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata*"]
reason = "read data are held from before the acknowledge rises until the next access is copied"
