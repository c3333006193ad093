# ============================================================================
# func.sdc : sign-off mode func
# ============================================================================
set ::sdc_mode func
source [file join [file dirname [info script]] carrier_router.sdc]
