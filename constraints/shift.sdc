# ============================================================================
# shift.sdc : sign-off mode shift
# ============================================================================
set ::sdc_mode shift
source [file join [file dirname [info script]] carrier_router.sdc]
