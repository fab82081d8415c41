# -----------------------------------------------------------------------------
# hold.tcl : vma_pair timing repair on the extracted routed layout
# -----------------------------------------------------------------------------

source flow/vma_pair/common.tcl

read_libraries
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_constraints
set_wire_parasitics

set threads [expr {[info exists ::env(PAIR_THREADS)] ? $::env(PAIR_THREADS) : 4}]
set_thread_count $threads
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# =============================================================================
# Timing repair on extracted parasitics
# =============================================================================

# The estimates of the earlier stages misjudge the last clock stage into a
# macro pin by up to 1 ns, so hold is repaired once more on the extracted
# layout, with each corner's own parasitics, in a session that has held no
# estimate.
read_extracted_parasitics 6_route
report_worst_slack -min

# Every signal and clock net is routed again from scratch by route.tcl, in
# a session of its own, so the wires are removed before the repair. The
# extracted parasitics stay with the timer.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The resizer reports every change to the global router, which needs an
# incremental routing open for it. That routing is never closed, since the
# whole design is routed again in the next stage.
remove_fillers
global_route -start_incremental

# With extracted parasitics and no estimate, the resizer has no Steiner tree
# to rebuffer from, and it prints RSZ-0075 (makeBufferedNet failed) for each
# net that it tries. Sizing still runs. On the macro-driven port nets, which
# are 30 um long, a trial from placement estimates also only upsized the port
# buffer.
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1 -max_buffer_percent 80

# The resizer leaves a few macro inputs short of hold (RSZ-0064) where it
# finds no buffer to add. Each gets a short delay cell at its pin where the
# setup paths through the pin, the APB pass-through among them, keep 0.3 ns
# for it, for up to four rounds.
set delay_cells 0
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] >= 0} {
      lappend endpoints $name
    }
  }
  set short {}
  foreach name $endpoints {
    set setup_slack [get_property [lindex [find_timing_paths -path_delay max -through [get_pins $name]] 0] slack]
    if {$setup_slack > 0.3} {
      lappend short [get_pins $name]
    }
  }
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
      -buffer_name hold_delay_$delay_cells -net_name hold_delay_$delay_cells
    incr delay_cells
  }
}
puts "delay cells at macro inputs: $delay_cells"

# =============================================================================
# Hold chains at macro pins
# =============================================================================

# A delay cell has a slow output edge, and the macro's models are written
# at an ideal input edge, so a hold chain that ends on a macro pin times
# faster by model than flat. The model's pin capacitance can also be far
# below the load that the flat netlist puts behind the pin. Every delay cell
# that drives a macro pin therefore hands over to a buffer placed at the
# pin, outside the macro edge that the pin lies on.
set chain_ends 0
set chain_tails {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set driver [pin_driver $iterm]
    if {![$iterm isInputSignal] || $driver eq ""
        || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $chain_tails [$driver getInst]] < 0} {
      lappend chain_tails [$driver getInst]
    }
    buffer_macro_pin $iterm sg13g2_buf_4 hold_end
    incr chain_ends
  }
}
puts "buffers ending hold chains at macro pins: $chain_ends"

# A delay cell whose loads lie more than 200 um away gets a buffer beside
# it to drive the wire. Left to drive 2 mm itself, one took 2.6 ns at the
# slow corner.
set dbu       [$block getDbUnitsPerMicron]
set far_limit [expr {200 * $dbu}]
set chain_drivers 0
foreach tail $chain_tails {
  lassign [$tail getLocation] tail_x tail_y
  set net [[$tail findITerm X] getNet]
  set farthest 0
  foreach load [$net getITerms] {
    lassign [[$load getInst] getLocation] x y
    set farthest [expr {max($farthest, abs($x - $tail_x) + abs($y - $tail_y))}]
  }
  if {$farthest <= $far_limit} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
    -buffer_name hold_drive_$chain_drivers -net_name hold_drive_$chain_drivers \
    -location [list [expr {double($tail_x) / $dbu}] [expr {double($tail_y) / $dbu}]]
  incr chain_drivers
}
puts "buffers driving long hold chain wires: $chain_drivers"

# Hold repair can also leave a macro pin on a cell far from it, ahead of
# the pin buffer of the placement stage. Such a pin gets a buffer of its
# own again.
set pin_buffers 0
foreach iterm [far_driven_macro_inputs] {
  buffer_macro_pin $iterm sg13g2_buf_8 pin_drive
  incr pin_buffers
}
puts "buffers at far-driven macro inputs after hold repair: $pin_buffers"

detailed_placement
report_worst_slack -max
report_worst_slack -min

estimate_parasitics -placement
report_macro_pin_edges 6_hold_place

# =============================================================================
# Checks and database
# =============================================================================

global_connect
save_stage 6_hold_place
