# -----------------------------------------------------------------------------
# eco.tcl : timing and load repair on the routed database
# -----------------------------------------------------------------------------

# Both misses of the routed macro showed only on extracted parasitics: the
# bridge's read path (u_bridge.reg_addr to u_bridge.apb_rdata) at -0.505 ns,
# after -0.011 ns at global route, and 312.7 fF on one SRAM read register
# output against 300 fF (run final-pass). They are repaired here.

source flow/vma/common.tcl

set ::clock_tree_built 1
load_stage 5_4_route

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list \
  -output_drc           $report_dir/5_5_eco_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]

# =============================================================================
# Helpers
# =============================================================================

# Extraction runs on a copy of the database in a session of its own, since it
# rewrites the wires. The slow corner reads the maximum RC, the fast corner
# the nominal one.
proc extract_routed {tag} {
  global build_dir
  set copy $build_dir/5_5_eco_extract.odb
  write_db $copy
  exec env VMA_EXTRACT_DB=$copy \
    VMA_EXTRACT_SPEF=$build_dir/5_5_eco_${tag}_max.spef \
    VMA_EXTRACT_SPEF_NOMINAL=$build_dir/5_5_eco_${tag}_nom.spef \
    openroad -exit -no_init -threads 1 -log $build_dir/5_5_eco_extract_$tag.log flow/vma/extract.tcl
  file delete $copy
  read_spef -corner slow $build_dir/5_5_eco_${tag}_max.spef
  read_spef -corner fast $build_dir/5_5_eco_${tag}_nom.spef
  # Nets that the repair changes are estimated from placement. Estimates
  # from the routed database's guides fail (RSZ-0074: a guide reaches fewer
  # pins than its net has).
  est::set_parasitics_src placement
}

proc timing_summary {label} {
  puts [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

# Pins over a Liberty slew or capacitance limit at any loaded corner
proc electrical_violations {file} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set limits [utl::redirectStringEnd]
  utl::redirectFileBegin $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  return [regexp -all {\(VIOLATED\)} $limits]
}

# Place and cell of every instance, so that new, moved and resized ones are
# found
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

proc changed_instances {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# =============================================================================
# Extracted timing before the repair
# =============================================================================

extract_routed before
timing_summary "routed, extracted"
set violations [electrical_violations $report_dir/5_5_eco_electrical_before.rpt]
puts "electrical violations before the repair: $violations"
utl::redirectFileBegin $report_dir/5_5_eco_setup_before.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
utl::redirectFileEnd

# =============================================================================
# Repair
# =============================================================================

set before [snapshot]
global_route -start_incremental

apb_targets set
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning
repair_timing -hold  -hold_margin  0.03 -max_buffer_percent 2
apb_targets reset

# Only the new and resized cells move: the rest are locked while they are
# legalized.
set changed [changed_instances $before]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $changed] new or resized cells, [llength $locked] locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every signal net loses its detailed wires and keeps its global route. An
# incremental detailed route on the routed database stopped on pins of
# untouched nets that found no access point beside the old wires (DRT-1231),
# and each retry left more violations.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: [llength [changed_instances $before]] cells changed, wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $report_dir/5_5_eco_congestion.rpt

# Diodes go in on the global routes, before the detailed router's pass.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

detailed_route {*}$route_args

set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/5_5_eco_antennas.rpt

set open [unrouted_nets]
if {[llength $open] > 0} {
  puts "unrouted nets: [lrange $open 0 49]"
  utl::error FLW 42 "the ECO left [llength $open] nets unrouted"
}

# =============================================================================
# Extracted timing after the repair
# =============================================================================

extract_routed after
timing_summary "after the ECO, extracted"
set violations [electrical_violations $report_dir/5_5_eco_electrical_after.rpt]
puts "electrical violations after the repair: $violations"
utl::redirectFileBegin $report_dir/5_5_eco_setup_after.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
utl::redirectFileEnd

global_connect
save_stage 5_5_eco
