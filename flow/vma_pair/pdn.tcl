# -----------------------------------------------------------------------------
# pdn.tcl : vma_pair power grid on TopMetal2
# -----------------------------------------------------------------------------

source flow/vma_pair/common.tcl

load_stage 2_floorplan

# =============================================================================
# Top grid
# =============================================================================

# TopMetal2 carries the supply across both macros and is the block pin, as
# the chip's grid will be. Every TopMetal2 line is 10 um wide, so lines of
# the other net keep at least 6 um to it (TM2.bR asks for 5 um beside a
# line wider than 5 um over a run of more than 50 um). The ring sits in the
# margin outside the rows.
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2

add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {6.0 6.0} \
  -core_offsets {2.0 2.0}

# The row rails reach the TopMetal1 sides of the ring in the west and east
# bands, and TopMetal1 straps across the north and south bands take them to
# the TopMetal2 sides.
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0  -pitch 75.6 -offset 30.0 -spacing 6.0 \
  -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0 -spacing 20.0 \
  -extend_to_core_ring

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# =============================================================================
# Macro grid
# =============================================================================

# The macros' VDD and VSS pins are upright TopMetal1 straps. The top
# TopMetal2 straps cross them and join them through TopVia2 alone.
define_pdn_grid -name macro -macro -cells vma -voltage_domains CORE
add_pdn_connect -grid macro -layers {TopMetal1 TopMetal2}

pdngen

# =============================================================================
# Checks and database
# =============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

check_constraints
save_stage 3_pdn
