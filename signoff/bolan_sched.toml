include = "signoff/bolan_sched.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bolan_sched/synth.v"
def = "build/bolan_sched/final.def"
gds = "build/bolan_sched/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bolan_sched_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bolan_sched_shift.sdc"]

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
from = ["u_csr.ack_level*", "u_sched_reset.*"]
reason = "the acknowledge level and the scheduler reset state cross into cfg_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ack_rdata*"]
reason = "read data are held from before the acknowledge rises until the next access is copied"
