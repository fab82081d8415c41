# -----------------------------------------------------------------------------
# pdn.tcl : vma power grid
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

load_stage 3_scan

# =============================================================================
# Core grid
# =============================================================================

# Metal1 rails are fed from vertical TopMetal1 straps, which are also the
# block pins. TopMetal2 is left to the chip.
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {4.5 4.5}

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 stripes.
# Horizontal Metal5 straps cross them at a 20 um pitch, which reaches the
# short VDD! section at the pin edge too, and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_name -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 3.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# Checks and database
# =============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

check_constraints
save_stage 4_pdn
