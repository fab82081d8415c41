# -----------------------------------------------------------------------------
# pad_launch.tcl : response branches matched to the owner flag's branch
# -----------------------------------------------------------------------------

# w_apb_pready and w_apb_pslverr are each the east input under the forward
# flag (the inverted owner flag) ORed with one response register, so every
# register path to them is unate and enters the OR gate at an input of its
# own. A timing model keeps one clock-to-output table for each output edge,
# written from the latest register path, and the top reads that table for
# the earliest launch as well. The owner flag's path passes the gate that
# forwards the east input before the OR gate, the response register's only
# the OR gate, so the response register launches earlier. Delay cells go on
# the earlier branch, at the gate input where it meets the latest one, while
# they narrow the spread between the latest and the earliest launch of
# either edge, slow corner, without derates, as the model is written.

# The forwarding gate before the OR input drives the wire between the two
# when the placer keeps them apart (74 um and 25 fF on the routed layout of
# run apb-response-arc), and its rising output is then 58 ps slower than its
# falling one, while the response register's branch has no such stage. The
# gate therefore moves beside the OR cell first. The delay cells are
# buffers, whose rise and fall delays are alike; a delay gate's fall is
# about 30 ps slower than its rise and would widen the gap between the edges.
set pad_goal  0.020
set pad_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set pad_limit 6

source flow/vma/launch_paths.tcl

# The model is written without the timing derates, so the launches are
# compared without them, and the constraints are read again at the end.
unset_timing_derate

# The routed nets carry extracted parasitics here and the nets that the
# repair or a delay cell changes carry placement estimates. Mixed, they put
# the delay cells' share at a third of what the extracted layout then showed,
# and the pads overshot by up to 0.2 ns (run apb-response-arc). Every net is
# therefore estimated from placement for this pass, which on the routed
# layouts of that run came within 32 ps of the extracted spread.
estimate_parasitics -placement

set pad_count 0
foreach port {w_apb_pready w_apb_pslverr} {
  set registers [pad_registers $port]
  set launches  [pad_launches $port $registers]
  set before    [pad_spread $launches]
  set latest    [pad_latest_register $launches $registers]
  foreach register $registers {
    if {$register ne $latest} {
      pad_gather $latest $register $port
      set launches [pad_launches $port $registers]
      break
    }
  }
  set added     0
  while {$added < $pad_limit} {
    lassign [pad_earliest $launches $registers] register deficit
    if {$deficit <= $pad_goal} {
      break
    }
    set latest [pad_latest_register $launches $registers]
    if {$register eq $latest} {
      break
    }
    set load [pad_branch_pin $register $latest $port]
    set branch_net [get_full_name [get_nets -of_objects $load]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set pad [insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins $load -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
               -buffer_name launch_pad -net_name launch_pad_net]
    set current [pad_spread $launches]
    set best_cell ""
    set best      $current
    foreach cell $pad_cells {
      replace_cell $pad $cell
      estimate_parasitics -placement
      set trial [pad_spread [pad_launches $port $registers]]
      puts [format "launch pad %-14s %-22s at %-28s %s: spread %.3f -> %.3f ns" \
        $port $register [get_full_name $load] $cell $current $trial]
      if {$trial < $best} {
        set best      $trial
        set best_cell $cell
      }
    }
    if {$best_cell eq ""} {
      pad_remove $pad $load $branch_net
      estimate_parasitics -placement
      set launches [pad_launches $port $registers]
      break
    }
    replace_cell $pad $best_cell
    estimate_parasitics -placement
    set launches [pad_launches $port $registers]
    incr added
    incr pad_count
  }
  foreach edge {rise fall} {
    foreach register $registers {
      lassign [dict get $launches $register $edge] min max
      puts [format "launch %-14s %-4s %-28s %.3f to %.3f ns" $port $edge $register $min $max]
    }
  }
  puts [format "launch pad %-14s spread %.3f -> %.3f ns (slow, both edges), %d cells; fast corner %.3f ns" \
    $port $before [pad_spread $launches] $added [pad_spread [pad_launches $port $registers fast]]]
}
puts "launch pads: $pad_count cells"
read_constraints
