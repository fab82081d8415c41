# -----------------------------------------------------------------------------
# fix.tcl : release 1.3.1, held request off the APB reset
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set base_dir [file normalize $::env(VMA_BASE_DIR)]
if {$base_dir eq $build_dir} {
  utl::error FLW 220 "the fix must not write into the base folder $base_dir"
}
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_libraries
read_db $base_dir/6_final.odb
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
global_route -start_incremental

# =============================================================================
# Spare cells of the base
# =============================================================================

# group -> {role instance use}
set spares {}
set channel [open $base_dir/views/vma_spare_map.txt r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(#|group )} $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lappend spares [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 3] [lrange $fields 8 end]]
}
close $channel

set used {}

proc use_spare {group role function} {
  set entry [lsearch -inline -index 0 -all $::spares $group]
  set entry [lsearch -inline -index 1 $entry $role]
  if {$entry eq ""} {
    utl::error FLW 221 "the spare map has no $role in group $group"
  }
  lassign $entry group role name status
  if {$status ne "free" && !($role eq "antenna" && $status eq "-")} {
    utl::error FLW 222 "spare $name is not free ($status)"
  }
  if {[lsearch -index 2 $::used $name] >= 0} {
    utl::error FLW 223 "spare $name is used twice"
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 224 "spare $name is not in the database"
  }
  lappend ::used [list $group $role $name $function]
  return $inst
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# =============================================================================
# Held request
# =============================================================================

# The 27 flops of the held request, found by the nets that they drive
set held {}
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [[$q getNet] getName]]
  if {[regexp {^u_bridge\.held_(addr|write|wdata|strb)(\[\d+\])?$} $name]} {
    lappend held $inst
  }
}
if {[llength $held] != 27} {
  utl::error FLW 225 "[llength $held] flops of the held request, not 27"
}

set reset_nets {}
foreach inst $held {
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL" || [$reset getSigType] ne "SIGNAL"} {
    utl::error FLW 226 "[$inst getName] has no reset net"
  }
  lappend reset_nets $reset
}
set reset_nets [lsort -unique $reset_nets]

# =============================================================================
# Tie-high nets
# =============================================================================

# Each flop's reset pin joins the nearest tie-high net that has a load left
# under the kit's fanout limit of eight, nearest pairs first. The design
# gives each constant pin a tie cell of its own, so the nets of the bridge's
# reply and synchronizer ties lie beside the flops. A free spare tie cell
# serves only where none is left.
set drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set net [[$inst findITerm L_HI] getNet]
  if {$net eq "NULL"} {
    if {[lsearch -index 2 [lsearch -all -inline -index 1 $spares tie_high] [$inst getName]] < 0} {
      continue
    }
    set count 0
  } else {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
  }
  if {$count < 8} {
    dict set drivers [$inst getName] $count
  }
}

set pairs {}
foreach inst $held {
  lassign [$inst getLocation] x y
  dict for {name count} $drivers {
    lappend pairs [list [distance [$block findInst $name] $x $y] [$inst getName] $name]
  }
}

set touched $reset_nets
set assigned [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost flop name
  if {[dict exists $assigned $flop] || [dict get $drivers $name] >= 8} {
    continue
  }
  set tie [$block findInst $name]
  set net [[$tie findITerm L_HI] getNet]
  if {$net eq "NULL"} {
    regexp {^spare_(\w+)_tie_high$} $name -> group
    use_spare $group tie_high "held request reset, tied high"
    set net [odb::dbNet_create $block held_reset_tie_$group]
    [$tie findITerm L_HI] connect $net
  }
  set pin [[$block findInst $flop] findITerm RESET_B]
  $pin disconnect
  $pin connect $net
  dict set assigned $flop [list $name $cost]
  dict incr drivers $name
  lappend touched $net
}
if {[dict size $assigned] != 27} {
  utl::error FLW 227 "tie-high nets found for [dict size $assigned] of the 27 flops"
}
set touched [lsort -unique $touched]

# =============================================================================
# Routing
# =============================================================================

clear_wires $touched
global_route -end_incremental -congestion_report_file $report_dir/fix_congestion.rpt

proc antenna_gates {report_file} {
  set gates [dict create]
  set channel [open $report_file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> inst]} {
      dict set gates $net $inst
    }
  }
  close $channel
  return $gates
}

# An antenna is mended with the free spare diode nearest the gate that
# breaks the rule, since a metal fix adds no cell.
proc nearest_diode {gate} {
  lassign [[$::block findInst $gate] getLocation] x y
  set best ""
  foreach entry [lsearch -all -inline -index 1 $::spares antenna] {
    lassign $entry group role name
    if {[lsearch -index 2 $::used $name] >= 0} {
      continue
    }
    set cost [distance [$::block findInst $name] $x $y]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $group]
    }
  }
  if {$best eq ""} {
    utl::error FLW 228 "no spare diode left near $gate"
  }
  return [lindex $best 1]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $report_dir/fix_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $report_dir/fix_antennas.rpt] > 0} {
  if {[incr rounds] > 2} {
    utl::error FLW 229 "antenna violations remain after two rounds of spare diodes"
  }
  global_route -start_incremental
  set diode_nets {}
  dict for {name gate} [antenna_gates $report_dir/fix_antennas.rpt] {
    set net [$block findNet $name]
    set diode [use_spare [nearest_diode $gate] antenna "diode on $name"]
    [$diode findITerm A] connect $net
    lappend diode_nets $net
    lappend touched $net
  }
  clear_wires $diode_nets
  global_route -end_incremental
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 230 "the fix left unrouted nets"
}
global_connect

# =============================================================================
# Patch report
# =============================================================================

set channel [open $report_dir/fix_patch.rpt w]
puts $channel "Spare cells used"
puts $channel [format "%-10s %-10s %-32s %s" group role instance function]
foreach entry $used {
  puts $channel [format "%-10s %-10s %-32s %s" {*}$entry]
}
puts $channel ""
puts $channel "Flops of the held request (distance to the tie cell between origins)"
puts $channel [format "%-40s %-24s %-16s %-24s %11s" instance master reset tie distance_um]
foreach flop [lsort [dict keys $assigned]] {
  lassign [dict get $assigned $flop] tie cost
  set inst [$block findInst $flop]
  puts $channel [format "%-40s %-24s %-16s %-24s %11.2f" $flop [[$inst getMaster] getName] \
    [[[$inst findITerm RESET_B] getNet] getName] $tie [expr {$cost / 1000.0}]]
}
puts $channel ""
puts $channel "Nets routed again (routed length; loads)"
puts $channel [format "%-44s %10s %6s" net length_um loads]
foreach net [lsort -unique $touched] {
  set name [$net getName]
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  set length 0.0
  if {$count > 0} {
    sta::redirect_string_begin
    report_wire_length -net $name -detailed_route
    set text [sta::redirect_string_end]
    if {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
      utl::error FLW 231 "no routed length for $name: $text"
    }
  }
  puts $channel [format "%-44s %10.1f %6d" $name $length $count]
}
close $channel

# =============================================================================
# Database, DEF and netlist
# =============================================================================

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
