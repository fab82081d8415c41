# -----------------------------------------------------------------------------
# fix.tcl : metal revision 1, spare-cell patch on the release-1.2 layout
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set base_dir [expr {[info exists ::env(VMA_BASE_DIR)] ? [file normalize $::env(VMA_BASE_DIR)] : "$flow_root/build/vma"}]
if {$base_dir eq $build_dir} {
  utl::error FLW 200 "the fix must not write into the base folder $base_dir"
}
file mkdir $build_dir
set report_dir $build_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_libraries
read_db $base_dir/6_final.odb
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Spare-cell map of the base
# =============================================================================

set spare_map_file $base_dir/views/vma_spare_map.txt
set spare_map [dict create]
set channel [open $spare_map_file r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string match "group *" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  dict set spare_map [lindex $fields 0]/[lindex $fields 1] [list [lindex $fields 3] [lrange $fields 8 end]]
}
close $channel

set used_spares {}

proc spare {group role function} {
  global spare_map block used_spares
  if {![dict exists $spare_map $group/$role]} {
    utl::error FLW 201 "the spare map has no $role in group $group"
  }
  lassign [dict get $spare_map $group/$role] name use
  if {[lindex $use 0] ni {free clock} && !($role eq "antenna" && $use eq "-")} {
    utl::error FLW 202 "spare $name is not free ($use)"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 203 "spare $name is not in the database"
  }
  lappend used_spares [list $group $role $name $function]
  return $inst
}

# =============================================================================
# Connections
# =============================================================================

set touched [dict create]
set new_nets {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc base_net {name {driver ""}} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 204 "net $name is not in the base"
  }
  if {$driver ne ""} {
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found [[$iterm getInst] getName]
      }
    }
    if {$found ne $driver} {
      utl::error FLW 205 "net $name is driven by $found, not by $driver"
    }
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 206 "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $name
  touch $net
  return $net
}

proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 207 "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A net takes at most eight loads, the kit's fanout limit.
proc check_fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    utl::error FLW 208 "[$net getName] has $loads loads"
  }
}

global_route -start_incremental

# =============================================================================
# Clamp of each lane
# =============================================================================

# In the result-load cycle a lane's word clamps when rounded[21:15] are not
# all equal. Synthesis left two partial decodes at each lane's result bits:
# with rounded[21] low, the NOR pair whose AND says rounded[20:15] are all
# 0, and with it high, the NAND that says they are not all 1 while the
# result loads. A spare NAND and MUX per lane join them on rounded[21].
set lanes {
  0 north_9  _71845_ _71853_
  1 north_11 _72447_ _72452_
  2 north_12 _72645_ _72650_
  3 north_13 _72803_ _72808_
  4 north_14 _72100_ _72105_
  5 north_15 _72547_ _72552_
  6 north_16 _72940_ _72945_
  7 north_17 _72350_ _72355_
}

set clamp_nets {}
foreach {lane group high_gate low_gate} $lanes {
  set high [$block findInst $high_gate]
  set low  [$block findInst $low_gate]
  set sign [base_net [format {u_mac.g_lane\[%d\].u_lane.rounded\[21\]} $lane]]
  if {[[$high findITerm B1] getNet] ne $sign || [[$low findITerm A1] getNet] ne $sign} {
    utl::error FLW 209 "lane $lane: $high_gate and $low_gate do not decode rounded\[21\]"
  }
  set zero_a   [[$high findITerm A1] getNet]
  set zero_b   [[$high findITerm A2] getNet]
  set not_ones [[$low findITerm B1] getNet]

  set nand [spare $group nand2 "lane $lane, rounded\[20:15\] not all 0"]
  set mux  [spare $group mux2  "lane $lane, clamp"]
  set not_zero [new_net sat_lane${lane}_not_zero]
  set clamp    [new_net sat_lane${lane}_clamp]
  wire_pin $nand A  $zero_a
  wire_pin $nand B  $zero_b
  wire_pin $nand Y  $not_zero
  wire_pin $mux  A0 $not_zero
  wire_pin $mux  A1 $not_ones
  wire_pin $mux  S  $sign
  wire_pin $mux  X  $clamp
  foreach net [list $zero_a $zero_b $not_ones $sign] {
    check_fanout $net
  }
  lappend clamp_nets $clamp
}

# =============================================================================
# Clamp of the update and its register
# =============================================================================

set pair_nets {}
foreach {first group} {0 north_10 2 north_12 4 north_14 6 north_16} {
  set nor [spare $group nor2 "lanes $first and [expr {$first + 1}], no clamp"]
  set net [new_net sat_lanes$first[expr {$first + 1}]_none]
  wire_pin $nor A [lindex $clamp_nets $first]
  wire_pin $nor B [lindex $clamp_nets [expr {$first + 1}]]
  wire_pin $nor Y $net
  lappend pair_nets $net
}

# An OAI21 with both OR inputs on one net is a NAND, an AOI21 so a NOR.
set low_half [spare north_10 nand2 "lanes 0 to 3, clamp"]
set low_net  [new_net sat_lanes03_any]
wire_pin $low_half A [lindex $pair_nets 0]
wire_pin $low_half B [lindex $pair_nets 1]
wire_pin $low_half Y $low_net

set high_half [spare north_15 oai21 "lanes 4 to 7, clamp (as NAND2)"]
set high_net  [new_net sat_lanes47_any]
wire_pin $high_half A1 [lindex $pair_nets 2]
wire_pin $high_half A2 [lindex $pair_nets 2]
wire_pin $high_half B1 [lindex $pair_nets 3]
wire_pin $high_half Y  $high_net

set none     [spare north_13 aoi21 "no lane clamps (as NOR2)"]
set none_net [new_net sat_lanes_none]
wire_pin $none A1 $low_net
wire_pin $none A2 $low_net
wire_pin $none B1 $high_net
wire_pin $none Y  $none_net

# The clamp register runs on lane 3's gated clock and takes the clamp in
# the result-load cycle only (result_load through its inverted copy).
set load_low [base_net net13910 place13941]
set capture  [spare north_13 nor2 "clamp in the result-load cycle"]
set capture_net [new_net sat_capture]
wire_pin $capture A $load_low
wire_pin $capture B $none_net
wire_pin $capture Y $capture_net
check_fanout $load_low

set clamp_register [spare north_13 flop_0 "u_mac.clamp_seen"]
set lane_reset [base_net net15540]
wire_pin $clamp_register D       $capture_net
wire_pin $clamp_register RESET_B $lane_reset
check_fanout $lane_reset
set clamp_seen [[$clamp_register findITerm Q] getNet]
$clamp_seen rename u_mac.clamp_seen

# The set term leaves the multiplier with the output load, registered on
# both sides, and crosses to the register file on a spare buffer.
set output_load [base_net net14269 place14300]
set set_gate [spare north_13 oai21 "set term, output load and clamp (as NAND2)"]
set set_local [new_net sat_set_n_local]
wire_pin $set_gate A1 $clamp_seen
wire_pin $set_gate A2 $clamp_seen
wire_pin $set_gate B1 $output_load
wire_pin $set_gate Y  $set_local
check_fanout $output_load
check_fanout $clamp_seen

set set_buffer [spare north_4 buffer "set term to the register file"]
set set_n [new_net sat_set_n]
wire_pin $set_buffer A $set_local
wire_pin $set_buffer X $set_n

# =============================================================================
# Sticky flag
# =============================================================================

# Sticky-status gate: _30436_ is the NOR of the old sticky terms, and the
# inverter that drove the gate's enable from it is left without a load.
set sticky_terms [base_net _30436_ _70185_]
set sticky_gate  [$block findInst u_regs.u_sticky_gate.u_icg]

set sticky_or [spare centre_9 oai21 "sticky-status gate enable (as NAND2)"]
set sticky_enable [new_net sat_sticky_enable]
wire_pin $sticky_or A1 $sticky_terms
wire_pin $sticky_or A2 $sticky_terms
wire_pin $sticky_or B1 $set_n
wire_pin $sticky_or Y  $sticky_enable
wire_pin $sticky_gate GATE $sticky_enable

# Register-file branch gate. Its enable is the NAND3B of read_pending, the
# inverted access and the sticky terms, and the sticky input is on the
# address-decode path that binds the 31 branch gates. The set term joins the
# access input instead, beside the NAND3B.
set branch_nand [$block findInst _70276_]
set no_access   [base_net _30128_ _69754_]
if {[[$branch_nand findITerm C] getNet] ne $sticky_terms || [[$branch_nand findITerm B] getNet] ne $no_access} {
  utl::error FLW 210 "_70276_ does not take the sticky terms and the inverted access"
}

set branch_busy [spare north_2 nand2 "register-file branch enable, access or set"]
set branch_busy_net [new_net sat_branch_busy]
wire_pin $branch_busy A $no_access
wire_pin $branch_busy B $set_n
wire_pin $branch_busy Y $branch_busy_net

set branch_idle [spare north_2 inverter_0 "register-file branch enable, no access and no set"]
set branch_idle_net [new_net sat_branch_idle]
wire_pin $branch_idle A $branch_busy_net
wire_pin $branch_idle Y $branch_idle_net
wire_pin $branch_nand B $branch_idle_net
check_fanout $no_access

# Flag register: set, or held unless a STATUS write with byte strobe 1
# carries bit 10. A set wins over the clear.
set set_inv [spare centre_9 inverter_0 "set term"]
set set_net [new_net sat_set]
wire_pin $set_inv A $set_n
wire_pin $set_inv Y $set_net

set status_write [base_net _30432_ _70181_]
set write_data   [base_net net14981]
set clear [spare centre_9 nand2 "clear, STATUS write of bit 10"]
set clear_n [new_net sat_clear_n]
wire_pin $clear A $status_write
wire_pin $clear B $write_data
wire_pin $clear Y $clear_n
check_fanout $status_write
check_fanout $write_data

set flag [spare centre_9 flop_0 "u_regs.dac_saturated_q"]
set flag_q [[$flag findITerm Q] getNet]
$flag_q rename u_regs.dac_saturated_q

set next_low [spare centre_9 aoi21 "flag next state, inverted"]
set next_low_net [new_net sat_flag_next_n]
wire_pin $next_low A1 $flag_q
wire_pin $next_low A2 $clear_n
wire_pin $next_low B1 $set_net
wire_pin $next_low Y  $next_low_net

set next [spare centre_9 inverter_1 "flag next state"]
set next_net [new_net sat_flag_next]
wire_pin $next A $next_low_net
wire_pin $next Y $next_net

# The flag moves from the binner's dwell branch to the sticky-status
# branch, on the leaf net with one load, without a buffer.
set flag_clock [base_net clknet_1_0__leaf_u_regs.sticky_clk clkbuf_1_0__f_u_regs.sticky_clk]
set flag_reset [base_net net15155]
wire_pin $flag D       $next_net
wire_pin $flag CLK     $flag_clock
wire_pin $flag RESET_B $flag_reset
check_fanout $flag_reset

# =============================================================================
# Read data
# =============================================================================

# Group 0's read register for bit 10 takes the flag with the STATUS decode,
# the one for bit 12 the INFO decode (METAL_REV = 1).
set status_read [base_net _26738_ _66125_]
set info_read   [base_net _26718_ _66103_]
set bit10_none  [base_net _26732_ _66118_]
set bit12_none  [base_net _26706_ _66090_]
set bit10_gate  [$block findInst _66119_]
set bit12_gate  [$block findInst _66094_]
if {[[$bit10_gate findITerm B] getNet] ne $bit10_none || [[$bit12_gate findITerm A1] getNet] ne $bit12_none} {
  utl::error FLW 211 "the read register inputs of bits 10 and 12 are not where the patch expects them"
}

set bit10_inv [spare centre_12 inverter_0 "STATUS\[10\] read, other sources"]
set bit10_any [new_net sat_read10_other]
wire_pin $bit10_inv A $bit10_none
wire_pin $bit10_inv Y $bit10_any

set bit10_or [spare centre_12 aoi21 "STATUS\[10\] read"]
set bit10_net [new_net sat_read10_none]
wire_pin $bit10_or A1 $status_read
wire_pin $bit10_or A2 $flag_q
wire_pin $bit10_or B1 $bit10_any
wire_pin $bit10_or Y  $bit10_net
wire_pin $bit10_gate B $bit10_net
check_fanout $status_read
check_fanout $flag_q

# The MUX's A1 stays on the group's tie-low net, the constant 0 that the
# INFO decode selects.
set bit12_mux [spare centre_12 mux2 "INFO\[12\] read"]
set bit12_net [new_net rev1_read12_none]
set zero_net  [[$bit12_mux findITerm A1] getNet]
if {$zero_net eq "NULL" || ![string match spare_centre_12_tie_low_* [$zero_net getName]]} {
  utl::error FLW 216 "the INFO\[12\] MUX's A1 is not on a tie-low net"
}
wire_pin $bit12_mux A0 $bit12_none
wire_pin $bit12_mux S  $info_read
wire_pin $bit12_mux X  $bit12_net
wire_pin $bit12_gate A1 $bit12_net
check_fanout $info_read

# =============================================================================
# Routing
# =============================================================================

set nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
set cleared [clear_wires $nets]
puts "fix: [llength $used_spares] spare cells used, [llength $new_nets] new nets, [llength $nets] nets to route ($cleared with wires cleared)"
global_route -end_incremental -congestion_report_file $report_dir/fix_congestion.rpt

# The fix adds no cell, so an antenna is mended with the spare diode
# nearest the gate that breaks the rule, and the net is routed again.
proc antenna_pins {report_file} {
  set pins [dict create]
  set channel [open $report_file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> inst]} {
      dict set pins $net $inst
    }
  }
  close $channel
  return $pins
}

proc nearest_diode {gate} {
  global spare_map block used_spares
  lassign [[$block findInst $gate] getLocation] x y
  set best ""
  dict for {key entry} $spare_map {
    lassign [split $key /] group role
    if {$role ne "antenna" || [lsearch -index 2 $used_spares [lindex $entry 0]] >= 0} {
      continue
    }
    set inst [$block findInst [lindex $entry 0]]
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $group]
    }
  }
  if {$best eq ""} {
    utl::error FLW 214 "no spare diode left near $gate"
  }
  return [lindex $best 1]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list -output_drc $report_dir/fix_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $report_dir/fix_antennas.rpt] > 0} {
  if {[incr rounds] > 2} {
    utl::error FLW 212 "antenna violations remain after two rounds of spare diodes"
  }
  global_route -start_incremental
  set diode_nets {}
  dict for {name gate} [antenna_pins $report_dir/fix_antennas.rpt] {
    set net [$block findNet $name]
    set group [nearest_diode $gate]
    set diode [spare $group antenna "diode on $name"]
    wire_pin $diode A $net
    lappend diode_nets $net
    lappend nets $net
  }
  clear_wires $diode_nets
  global_route -end_incremental
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  utl::error FLW 213 "the fix left unrouted nets"
}
global_connect

# =============================================================================
# Patch report
# =============================================================================

est::set_parasitics_src global_routing
estimate_parasitics -global_routing

set channel [open $report_dir/fix_patch.rpt w]
puts $channel "Spare cells used"
puts $channel [format "%-10s %-12s %-32s %s" group role instance function]
foreach entry $used_spares {
  lassign $entry group role name function
  puts $channel [format "%-10s %-12s %-32s %s" $group $role $name $function]
}
puts $channel ""
puts $channel "Nets routed again (length of the routed wires; worst setup slack through the net at slow, global-route parasitics)"
puts $channel [format "%-44s %6s %10s %9s" net kind length_um slack_ns]
foreach net $nets {
  set name [$net getName]
  set kind [expr {$name in $new_nets ? "new" : "change"}]
  sta::redirect_string_begin
  report_wire_length -net $name -detailed_route
  set text [sta::redirect_string_end]
  if {[llength [$net getITerms]] < 2} {
    set length 0.0
  } elseif {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
    utl::error FLW 215 "no routed length for $name: $text"
  }
  set slack ""
  set sta_net [get_nets -quiet $name]
  if {$sta_net ne ""} {
    foreach path [find_timing_paths -through $sta_net -path_delay max -corner slow -sort_by_slack] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack [format %.3f $value]
      }
    }
  }
  puts $channel [format "%-44s %6s %10.1f %9s" $name $kind $length $slack]
}
puts $channel ""
puts $channel "Groups left untouched"
set touched_groups [lsort -unique [lmap entry $used_spares {lindex $entry 0}]]
set groups [lsort -unique [lmap key [dict keys $spare_map] {lindex [split $key /] 0}]]
puts $channel [join [lmap group $groups {expr {$group in $touched_groups ? [continue] : $group}}] " "]
close $channel

# =============================================================================
# Database, DEF and netlist
# =============================================================================

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
