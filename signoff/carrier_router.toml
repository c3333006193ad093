# ============================================================================
# carrier_router.toml : sign-off configuration of the router
# ============================================================================
include = "signoff/carrier_router.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/carrier_router.v"
def   = "build/final/carrier_router.def"
gds   = "build/final/carrier_router.gds"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window leaves out the coefficient load over APB and the clear pass.
[power]
workload = "test=workload"
from_ns  = "traffic_from_ns"
to_ns    = "traffic_to_ns"
