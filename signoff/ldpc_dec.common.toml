# ==============================================================================
# ldpc_dec.common.toml : modes, macros, scan, crossings and power of ldpc_dec
# ==============================================================================

include = "signoff/ldpc_dec.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "reset pins, synchronized on both edges in their own domain"

[[crossing]]
scheme = "reset"
from   = ["u_reset_core.u_sync.stage2"]
reason = "core reset into clk_cfg, through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_if.request", "u_regs.acknowledge_core"]
reason = "four-phase register-port request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_if.request_addr", "u_cfg_if.request_wdata", "u_cfg_if.request_we"]
reason = "held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.acknowledge_rdata"]
to     = ["u_cfg_if.cfg_rdata"]
reason = "held while the acknowledge level is high, and taken after its synchronizer"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Feed points of the controller's grid: every fourth M9 strap of each net,
# at four heights 56.7 um apart (specification, section 5.3)
[power]
mode = "func"
sources.VDD = [
    ["M9", 11.36, 28.35],
    ["M9", 11.36, 85.05],
    ["M9", 11.36, 141.75],
    ["M9", 11.36, 198.45],
    ["M9", 54.56, 28.35],
    ["M9", 54.56, 85.05],
    ["M9", 54.56, 141.75],
    ["M9", 54.56, 198.45],
    ["M9", 97.76, 28.35],
    ["M9", 97.76, 85.05],
    ["M9", 97.76, 141.75],
    ["M9", 97.76, 198.45],
    ["M9", 140.96, 28.35],
    ["M9", 140.96, 85.05],
    ["M9", 140.96, 141.75],
    ["M9", 140.96, 198.45],
    ["M9", 184.16, 28.35],
    ["M9", 184.16, 85.05],
    ["M9", 184.16, 141.75],
    ["M9", 184.16, 198.45],
    ["M9", 227.36, 28.35],
    ["M9", 227.36, 85.05],
    ["M9", 227.36, 141.75],
    ["M9", 227.36, 198.45],
    ["M9", 270.56, 28.35],
    ["M9", 270.56, 85.05],
    ["M9", 270.56, 141.75],
    ["M9", 270.56, 198.45]
]
sources.VSS = [
    ["M9", 29.76, 28.35],
    ["M9", 29.76, 85.05],
    ["M9", 29.76, 141.75],
    ["M9", 29.76, 198.45],
    ["M9", 72.96, 28.35],
    ["M9", 72.96, 85.05],
    ["M9", 72.96, 141.75],
    ["M9", 72.96, 198.45],
    ["M9", 116.16, 28.35],
    ["M9", 116.16, 85.05],
    ["M9", 116.16, 141.75],
    ["M9", 116.16, 198.45],
    ["M9", 159.36, 28.35],
    ["M9", 159.36, 85.05],
    ["M9", 159.36, 141.75],
    ["M9", 159.36, 198.45],
    ["M9", 202.56, 28.35],
    ["M9", 202.56, 85.05],
    ["M9", 202.56, 141.75],
    ["M9", 202.56, 198.45],
    ["M9", 245.76, 28.35],
    ["M9", 245.76, 85.05],
    ["M9", 245.76, 141.75],
    ["M9", 245.76, 198.45]
]
