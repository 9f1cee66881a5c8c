include = "signoff/vettore_lb.limits.toml"
# The capture-leak revision's design description names the patched RTL and bench, in the revision's build folder.
design = "$eco/design.json"

# The constraint audit reads about 1,500 ports in each mode and corner, which took 34 minutes for the clock checks alone.
patience = 3

# The revision's build folder, ECO_BUILD of the Makefile with ECO_REVISION=eco2.
[vars]
eco = "build/flow_eco2"

[files]
synth = "$eco/synth/synth.v"
def = "$eco/final/vettore_lb.def"
gds = "$eco/final/vettore_lb.gds"

# FROZEN START
# The start is release 1.2's routed ECO revision, as its final stage reads it, written as DEF. The budget counts
# against that start, and eco-base-changes reports the whole change against the base.
[frozen]
start = "$eco/functional_eco/start.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]

# ECO TARGETS
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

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
