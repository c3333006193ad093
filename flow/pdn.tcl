# ============================================================================
# pdn.tcl : Metal1 rails, TopMetal1 straps, Metal5 SRAM grids
# ============================================================================
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.

# ============================================================================
# Supply connections
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins

# Metal5 runs parallel to the rails, so Metal5 straps over the rows either
# cut the rails beneath them off from TopMetal1 or join them by via walls
# along the whole strap, which close Metal2 to Metal4 across the strip. The
# rails therefore go straight up to TopMetal1, and Metal5 straps cross only
# the macros.
add_pdn_stripe -grid core -layer TopMetal1 -width 3.20 -spacing 3.20 -pitch 75.60 -offset 13.60 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each
# macro and take them up to TopMetal1.
set sram_cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
if {[info exists ::env(STEPPING)] && $::env(STEPPING) in {c0 c1}} {
  set sram_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
}
define_pdn_grid -name sram -macro -voltage_domains CORE -cells $sram_cells \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 2.00 -pitch 12.00 -offset 4.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
