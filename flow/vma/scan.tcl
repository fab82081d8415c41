# -----------------------------------------------------------------------------
# scan.tcl : swap flip-flops for scan flip-flops
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

load_stage 2_floorplan

set block [ord::get_db_block]

# =============================================================================
# Scan replacement
# =============================================================================

# scan_replace crashes on cells whose supply pins are connected, so the
# supplies are taken off for the swap and connected again after it.
foreach name {VDD VSS} {
  foreach iterm [[$block findNet $name] getITerms] {
    $iterm disconnect
  }
}

set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
global_connect

# Every scan enable joins scan_en now. Scan data are stitched by location
# once the flops are placed.
set scan_enable [$block findNet scan_en]
set flops     0
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  incr flops
  if {$enable eq "NULL"} {
    puts "flip-flop [$inst getName] ([$master getName]) has no scan twin"
    incr unscanned
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}
puts [format "scan flip-flops       %8d of %d" [expr {$flops - $unscanned}] $flops]
if {$unscanned > 0} {
  utl::error FLW 20 "$unscanned flip-flops have no scan twin"
}

# =============================================================================
# Checks and database
# =============================================================================

check_constraints
save_stage 3_scan
