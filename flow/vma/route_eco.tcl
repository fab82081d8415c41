# -----------------------------------------------------------------------------
# route_eco.tcl : design-rule repair on extracted parasitics
# -----------------------------------------------------------------------------

# Sourced by route.tcl on the routed design. Long nets over the SRAM channels
# extract well above their global-route estimate, so slew and load are
# checked on extracted parasitics. Nets over a limit are buffered, the new and
# moved cells are legalized, and only the touched nets are routed again.

# Pins over a Liberty slew or capacitance limit at any loaded corner. Fanout
# is reported too, but antenna diodes count in it here and not at sign-off,
# so it starts no repair.
proc electrical_violations {file} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set limits [utl::redirectStringEnd]
  utl::redirectFileBegin $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  puts [exec cat $file]
  return [regexp -all {\(VIOLATED\)} $limits]
}

proc extract_routed {} {
  global build_dir
  write_db $build_dir/5_4_route_extract.odb
  exec env VMA_EXTRACT_DB=$build_dir/5_4_route_extract.odb VMA_EXTRACT_SPEF=$build_dir/5_4_route_eco.spef \
    openroad -exit -no_init -threads 1 -log $build_dir/5_4_route_extract.log flow/vma/extract.tcl
  read_spef $build_dir/5_4_route_eco.spef
  file delete $build_dir/5_4_route_extract.odb
}

# Place and cell of every instance before the repair, so that the new,
# moved and resized ones are found
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# =============================================================================
# Extracted check
# =============================================================================

# The ECO round is off in this flow: its first trial left the new buffers'
# nets unrouted (the incremental route started after the repair), and the
# corrected order has not yet been run.
set eco_rounds     0
set eco_max_rounds 0
extract_routed
set violations [electrical_violations $report_dir/5_4_route_electrical.rpt]
puts "electrical violations on extracted parasitics: $violations"

while {$violations > 0 && $eco_rounds < $eco_max_rounds} {
  incr eco_rounds
  set before [snapshot]

  # Repair on the extracted nets, then legalize the new buffers. The
  # incremental global route starts first, or the new nets get no guides.
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
  check_placement -verbose

  # Every net of a new, moved or resized instance loses its wires and is
  # routed again
  set block   [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "ECO round $eco_rounds: [dict size $touched] nets to route again"

  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args

  extract_routed
  set violations [electrical_violations $report_dir/5_4_route_electrical_eco$eco_rounds.rpt]
  puts "electrical violations after ECO round $eco_rounds: $violations"
}
