# ==============================================================================
# ldpc_dec_compact.toml : sign-off configuration of the derivative
# ==============================================================================

# The derivative: the release's RTL, modes, macros, scan and crossings in a
# smaller outline, with its own limits and feed points
include = ["signoff/ldpc_dec_compact.outline.toml", "signoff/ldpc_dec.common.toml"]

# The layout is release 1.5's base, laid out from the RTL without the
# register-port repair, mended in metal. It is judged against the release
# RTL and its synthesized netlist.
[vars]
base  = "build/compact/eco_register_port/flow"
flow  = "build/compact/eco_register_port/eco"
fixed = "build/compact/eco_register_port/fixed_synth"

[files]
synth = "$fixed/ldpc_dec.v"
def   = "$flow/final/ldpc_dec.def"
gds   = "$flow/final/ldpc_dec.gds"

# Only the masks of M1 to M5 and their vias may change.
[frozen]
start  = "$base/final/ldpc_dec.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "V6", "M7", "V7"]
reason = "a metal-only change reuses the base layers and the masks of M6 and above"
