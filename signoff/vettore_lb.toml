include = "signoff/vettore_lb.limits.toml"
design = "design.json"

# The constraint audit reads about 1,500 ports in each mode and corner, which took 34 minutes for the clock checks alone.
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/vettore_lb.def"
gds = "build/flow/final/vettore_lb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vettore_lb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vettore_lb_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into 16 chains after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the two-flop synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level*", "u_regs.ack_level*"]
reason = "request and acknowledge levels of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.we_held*", "u_cfg_port.addr_held*", "u_cfg_port.wdata_held*", "u_regs.rdata_held*"]
reason = "held stable by the handshake and sampled only after the synchronized request or acknowledge"
