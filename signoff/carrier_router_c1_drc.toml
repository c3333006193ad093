# ============================================================================
# carrier_router_c1_drc.toml : extra DRC rules on the GDS of stepping C1
# ============================================================================
include = ["signoff/carrier_router_c1.limits.toml", "signoff/carrier_router_c1.common.toml"]
design  = "design_c1.json"

# The layout is the final one unless a run names another folder (the ECO
# stage reads the routed layout before it with -D layout=FOLDER).
[vars]
layout = "build/c1/final"
period = "7.2727"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The specification budgets the scan ports only in shift (12 ns of 40). In
# func the constraints give them the same share of the clk period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.182]
output_ns = [0.0, 2.182]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# Run with --only drc, beside the release run, on the final GDS that both
# grades share. A release of over 10,000 cells leaves these rules out.
[decks]
extra_rules = true
