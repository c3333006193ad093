# ============================================================================
# carrier_router_c1_175.toml : sign-off of stepping C1 at 175 MHz
# ============================================================================
include = ["signoff/carrier_router_c1_175.limits.toml", "signoff/carrier_router_c1.common.toml"]
design  = "design_c1_175.json"

# The layout is the final one unless a run names another folder (the ECO
# stage reads the routed layout before it with -D layout=FOLDER).
[vars]
layout = "build/c1/final"
period = "5.714"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The specification budgets the scan ports only in shift (12 ns of 40). In
# func the constraints give them the same share of the clk period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 1.714]
output_ns = [0.0, 1.714]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules take over an hour on this die, and a release of over
# 10,000 cells leaves them out. carrier_router_c1_drc.toml runs them on the same
# GDS.
[decks]
extra_rules = false
