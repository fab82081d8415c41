# -----------------------------------------------------------------------------
# clock_power.tcl : free-running core_clk buffers sized for idle power
# -----------------------------------------------------------------------------

# The session holds the routed database, the slow and fast corners and their
# parasitics. Arrivals are read at every loaded corner. The script is sourced
# after the incremental global route has started, since nets that lose a pin
# here lose their wires too and are routed again with the repair's.

source flow/vma/clock_nets.tcl

# =============================================================================
# Targets
# =============================================================================

# The specification allows 2.7 ns of insertion and 0.6 ns of skew, but the
# Liberty models' clock-tree path must stay within 0.1 ns of release 1.2.1,
# 2.339 ns at slow. In attempt 2 the latest sink read 2.571 ns here, 2.603 ns
# after the ECO route and 2.543 ns in the models (run layout-1.3-b). Smaller
# buffers may therefore bring the latest sink up to 2.35 ns at the slow
# corner, and the late-branch step below aims there too.
set clock_power_clock     core_clk
set clock_power_insertion 2.35
set clock_power_skew      0.55

# Sign-off holds the clock pins to 150 ps at the typical corner. A short
# net's slew follows its driver and reads 1.6 times higher at the slow
# corner. A long net's slew follows the wire and reads about the same at
# every corner. A smaller buffer may therefore take a net of the tree up to
# 0.15 ns at the slow and fast corners, and no further.
set clock_power_slew      0.15

# A delay stage is taken out of its chain only where both of its nets are
# shorter than 30 um. The timer drops the routed parasitics of a net whose
# pins change, and on such nets they are a few fF.
set clock_power_short_net 30

set clock_power_buffers   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_power_dummy     sg13g2_inv_1

# =============================================================================
# Free-running tree
# =============================================================================

proc clock_power_is_buffer {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_power_buffers}]
}

proc clock_power_driver {net} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc clock_power_loads {net} {
  return [lmap iterm [load_iterms $net] {$iterm getInst}]
}

# Buffers from the clock port down to the first register-group clock gate
# or register, in breadth-first order, and the dummy loads on their nets.
# The walk passes through the branch gates, whose subtrees run whenever a
# branch works and were free-running in release 1.2. Any other load ends
# the tree.
proc clock_power_is_branch_gate {inst} {
  return [expr {[is_clock_gate $inst] && [string match *.u_branch_gate.u_icg* [$inst getName]]}]
}

proc clock_power_free_tree {clock} {
  set buffers {}
  set dummies {}
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach inst [clock_power_loads $net] {
      if {[clock_power_is_buffer $inst]} {
        lappend buffers $inst
        if {[set output [output_net $inst]] ne "NULL"} {
          lappend nets $output
        }
      } elseif {[clock_power_is_branch_gate $inst] && [set output [output_net $inst]] ne "NULL"} {
        lappend nets $output
      } elseif {[is_dummy_load $inst]} {
        lappend dummies $inst
      }
    }
  }
  return [list $buffers $dummies]
}

# Clock pins that a buffer feeds, other than those of dummy loads and
# antenna diodes
proc clock_power_reach {inst} {
  set output [output_net $inst]
  if {$output eq "NULL"} {
    return 0
  }
  set count 0
  foreach load [clock_power_loads $output] {
    if {[clock_power_is_buffer $load] || [clock_power_is_branch_gate $load]} {
      incr count [clock_power_reach $load]
    } elseif {[[$load getMaster] getType] eq "CORE" && ![is_dummy_load $load]} {
      incr count
    }
  }
  return $count
}

proc clock_power_cell {inst} {
  return [get_cells [$inst getName]]
}

# =============================================================================
# Sink arrivals
# =============================================================================

set clock_power_sinks  [all_registers -clock $clock_power_clock -clock_pins -edge_triggered]
set clock_power_scenes [sta::scenes]

# Earliest and latest rising arrival over the sinks, for each corner: {corner
# {earliest latest}}. The arrival of each sink is kept for the late-branch
# search. Reading the property brings the arrivals up to date. A sink without
# an arrival at some corner has lost its clock, which is an error.
# Release 1.3 reads the falling edge too, less half the period (the
# constraints give core_clk no waveform), since the Liberty models report
# the clock-tree path of both edges, and the ungated registers' delay cells
# are slower falling (run clock-tree-path-groups). Nets modelled below get
# their models again first, since a resized load drops its net's model.
proc clock_power_window {} {
  global clock_power_arrivals
  if {[info exists ::clock_power_models]} {
    clock_power_remodel
  }
  set window [dict create]
  set clock_power_arrivals [dict create]
  set half [expr {[get_property [get_clocks $::clock_power_clock] period] / 2.0}]
  foreach pin $::clock_power_sinks {
    get_property $pin arrival_max_rise
    set late [dict create]
    foreach edge {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) } [$path tag] -> scene]} {
          set time [expr {[$path arrival] * 1e9 - ($edge eq "fall" ? $half : 0.0)}]
          dict set late $scene [expr {[dict exists $late $scene] ? max($time, [dict get $late $scene]) : $time}]
        }
      }
      $paths finish
    }
    dict for {scene time} $late {
      dict lappend clock_power_arrivals $scene [list $time $pin]
    }
  }
  foreach scene $::clock_power_scenes {
    if {![dict exists $clock_power_arrivals $scene]
        || [llength [dict get $clock_power_arrivals $scene]] < [llength $::clock_power_sinks]} {
      utl::error FLW 61 "$::clock_power_clock sinks without an arrival at $scene"
    }
    set times [lsort -real -index 0 [dict get $clock_power_arrivals $scene]]
    dict set window $scene [list [lindex $times 0 0] [lindex $times end 0]]
  }
  return $window
}

proc clock_power_format {window} {
  set text {}
  foreach scene [lsort [dict keys $window]] {
    lassign [dict get $window $scene] earliest latest
    lappend text [format "%s %.3f to %.3f ns" $scene $earliest $latest]
  }
  return [join $text ", "]
}

# A corner within both targets must stay within them. A corner past one may
# not get a later latest sink or a wider skew.
proc clock_power_window_holds {window} {
  global clock_power_window clock_power_insertion clock_power_skew
  dict for {scene span} $window {
    lassign $span earliest latest
    lassign [dict get $clock_power_window $scene] old_earliest old_latest
    set old_skew [expr {$old_latest - $old_earliest}]
    set late_bound [expr {$old_skew > $clock_power_skew ? $old_latest : max($clock_power_insertion, $old_latest)}]
    if {$latest > $late_bound + 1e-4 || $latest - $earliest > max($clock_power_skew, $old_skew) + 1e-4} {
      return 0
    }
  }
  return 1
}

# Time by which sinks lie past the insertion target, and with skew set, past
# the earliest sink plus the skew target, summed over sinks and corners, and
# the sinks themselves
proc clock_power_excess {window skew} {
  global clock_power_arrivals clock_power_insertion clock_power_skew
  set excess 0.0
  set pins   {}
  dict for {scene span} $window {
    set bound $clock_power_insertion
    if {$skew} {
      set bound [expr {min($bound, [lindex $span 0] + $clock_power_skew)}]
    }
    foreach entry [dict get $clock_power_arrivals $scene] {
      lassign $entry time pin
      if {$time > $bound} {
        set excess [expr {$excess + $time - $bound}]
        lappend pins $pin
      }
    }
  }
  return [list $excess [lsort -unique $pins]]
}

# =============================================================================
# Slew and changes
# =============================================================================

# Worst slew at any corner on the nets of a cell
proc clock_power_local_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
      }
    }
  }
  return $worst
}

set clock_power_changes {}
set clock_power_touched {}
proc clock_power_record {inst before after reason slew new_slew} {
  set name [$inst getName]
  if {[dict exists $::clock_power_changes $name]} {
    set first [dict get $::clock_power_changes $name]
    set before [lindex $first 0]
    set slew   [lindex $first 4]
  }
  if {$before eq $after} {
    dict unset ::clock_power_changes $name
    return
  }
  set net  [output_net $inst]
  set load [expr {$net eq "NULL" || $after eq "removed" ? 0.0 : [clock_power_net_load $net]}]
  dict set ::clock_power_changes $name [list $before $after $reason $load $slew $new_slew]
}

proc clock_power_net_load {net} {
  utl::redirectStringBegin
  report_net -digits 4 [$net getName]
  set report [utl::redirectStringEnd]
  if {[regexp {Total capacitance: \S+-(\S+)} $report -> load] || [regexp {Total capacitance: (\S+)} $report -> load]} {
    return $load
  }
  return 0.0
}

# A removed cell leaves its input net with a wire to nowhere, so the net is
# noted and loses its wires at the end.
proc clock_power_remove {inst input_net reason} {
  if {$input_net ne "NULL"} {
    dict set ::clock_power_touched [$input_net getName] $input_net
  }
  clock_power_record $inst [[$inst getMaster] getName] removed $reason 0 0
  odb::dbInst_destroy $inst
}

# =============================================================================
# Trial of one master
# =============================================================================

# A smaller buffer draws less internal power and loads its driver less. The
# extra slew that it gives costs its loads some short-circuit power, which the
# slew target keeps small. Power is not summed for each trial, since each sum
# propagates activity through the whole design.
# The cell takes the master and keeps it when the tree window holds and the
# slew stays within its target, or no worse than it was. Returns 1 if kept.
proc clock_power_try {inst master_name reason} {
  global clock_power_window clock_power_slew
  set previous [$inst getMaster]
  set slew     [clock_power_local_slew $inst]

  $inst swapMaster [[ord::get_db] findMaster $master_name]
  set window   [clock_power_window]
  set new_slew [clock_power_local_slew $inst]
  if {$new_slew > max($clock_power_slew, $slew) + 1e-4 || ![clock_power_window_holds $window]} {
    $inst swapMaster $previous
    return 0
  }
  set clock_power_window $window
  clock_power_record $inst [$previous getName] $master_name $reason $slew $new_slew
  return 1
}

# =============================================================================
# Tree before
# =============================================================================

lassign [clock_power_free_tree $clock_power_clock] clock_power_tree clock_power_dummies
set clock_power_window [clock_power_window]
puts [format "clock power: %d free-running buffers, %d dummy loads" \
  [llength $clock_power_tree] [llength $clock_power_dummies]]
puts "clock power: before, [clock_power_format $clock_power_window]"

# =============================================================================
# Branches without sinks
# =============================================================================

# A branch that ends in dummy loads alone toggles without clocking anything.
# Its buffers and loads are removed, from the leaves up.
set clock_power_removed 0
foreach inst [lreverse $clock_power_tree] {
  if {[clock_power_reach $inst] > 0} {
    continue
  }
  set output [output_net $inst]
  if {$output ne "NULL"} {
    foreach load [clock_power_loads $output] {
      clock_power_record $load [[$load getMaster] getName] removed "no sink" 0 0
      odb::dbInst_destroy $load
    }
    dict unset clock_power_touched [$output getName]
    odb::dbNet_destroy $output
  }
  clock_power_remove $inst [[$inst findITerm A] getNet] "no sink"
  incr clock_power_removed
}

lassign [clock_power_free_tree $clock_power_clock] clock_power_tree clock_power_dummies
set clock_power_window [clock_power_window]
puts "clock power: $clock_power_removed buffers without sinks removed, [clock_power_format $clock_power_window]"

# =============================================================================
# Wire model of joined nets
# =============================================================================

# The timer drops the routed parasitics of a net whose pins change. A net
# that this script joins or takes apart gets a pi model and Elmore delays
# from the places of its pins instead, with the wire of the routed clock nets
# of attempt 2: 0.86 to 0.90 ohm and 0.14 fF per um on its three trunk nets
# (extracted, maximum RC, run layout-1.3-d). The platform's estimate for
# clock nets takes 2.49 ohm per um, and on it the trunk looked slow enough
# for the tree builder to repeat it twice. Later estimates of changed clock
# nets in this session take the routed figures too.
set clock_power_wire_r 0.00090
set clock_power_wire_c 0.000145
set_wire_rc -clock -resistance $clock_power_wire_r -capacitance $clock_power_wire_c

proc clock_power_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_power_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_power_pin_load {net} {
  utl::redirectStringBegin
  report_net -digits 4 [$net getName]
  set report [utl::redirectStringEnd]
  if {[regexp {Pin capacitance: \S+-(\S+)} $report -> load] || [regexp {Pin capacitance: (\S+)} $report -> load]} {
    return $load
  }
  utl::error FLW 66 "no pin capacitance reported for [$net getName]"
}

# The wire runs from the driver to the bounding box of its loads, with 20 um
# of stub for each load. A uniform line becomes a pi model of 5/6 of its
# capacitance at the driver, 12/25 of its resistance and 1/6 at the far end,
# where the pins' load is added. Each load sees the Elmore delay of its own
# distance into the wire and the pins' load.
# Names of the nets with a model, which clock_power_window models again
set clock_power_models [dict create]

proc clock_power_remodel {} {
  set block [ord::get_db_block]
  foreach name [dict keys $::clock_power_models] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset ::clock_power_models $name
    } else {
      clock_power_set_model $net
    }
  }
}

proc clock_power_model_net {net} {
  dict set ::clock_power_models [$net getName] 1
  clock_power_set_model $net
}

# The model reaches the slow corner's analysis alone, which sets the
# insertion; at the fast corner a joined net reads its pins' load only.
proc clock_power_set_model {net} {
  global clock_power_wire_r clock_power_wire_c
  set driver [driver_iterm $net]
  set loads  [load_iterms $net]
  if {$driver eq "NULL" || [llength $loads] == 0} {
    return
  }
  lassign [clock_power_centre $driver] dx dy
  set xs [list $dx]
  set ys [list $dy]
  set far 0.0
  foreach load $loads {
    lassign [clock_power_centre $load] x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 20.0 * [llength $loads]}]
  set wire  [expr {$clock_power_wire_c * $length}]
  set pins  [clock_power_pin_load $net]
  set drive [clock_power_sta_pin $driver]
  sta::set_pi_model $drive [expr {max(5.0 * $wire / 6.0, 1e-6)}] \
    [expr {max(0.48 * $clock_power_wire_r * $far, 1e-6)}] [expr {$wire / 6.0 + $pins}]
  foreach load $loads {
    lassign [clock_power_centre $load] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    set elmore [expr {$clock_power_wire_r * $distance * ($clock_power_wire_c * $distance / 2.0 + $pins)}]
    sta::set_elmore $drive [clock_power_sta_pin $load] [expr {max($elmore, 1e-6)}]
  }
}

# =============================================================================
# Trunk
# =============================================================================

# The trunk runs from the port buffer through the buffers that each feed
# more than half of the clock pins that their driver feeds (a clock gate
# counts as one pin), up to the first split. Attempt 2 had two repeaters on it,
# 0.24 ns from the port buffer's output to the root gates at slow, while a
# wire of that length driven by the port buffer alone models at about
# 0.07 ns. Every sink below the split carries the trunk's delay, so each
# set of trunk repeaters is taken out on trial, and the set whose tree has
# the lowest mean sink arrival over the corners is kept, if the slew at the
# joined net's loads stays within the target. Taking them out makes the
# sinks on the port buffer's own net (the pin-side gates) later by the
# longer net; the late-branch step below shortens their chains.
proc clock_power_next_size {inst} {
  set index [expr {[lsearch -exact $::clock_power_buffers [[$inst getMaster] getName]] + 1}]
  return [lindex $::clock_power_buffers $index]
}

proc clock_power_trunk_stages {} {
  set port_net [[[ord::get_db_block] findBTerm $::clock_power_clock] getNet]
  set inst  ""
  set total 0
  foreach load [clock_power_loads $port_net] {
    if {[clock_power_is_buffer $load] && [set count [clock_power_reach $load]] > $total} {
      set inst  $load
      set total $count
    }
  }
  if {$inst eq ""} {
    utl::error FLW 67 "no buffer at the $::clock_power_clock port"
  }
  set stages {}
  while {1} {
    set best  ""
    set reach 0
    foreach load [clock_power_loads [output_net $inst]] {
      if {[clock_power_is_buffer $load] || [clock_power_is_branch_gate $load]} {
        set count [clock_power_reach $load]
        if {$count > $reach} {
          set best  $load
          set reach $count
        }
      }
    }
    puts [format "clock power: trunk %s feeds %d of %d clock pins" [expr {$best eq "" ? "-" : [$best getName]}] $reach $total]
    if {$best eq "" || ![clock_power_is_buffer $best] || $reach <= 0.5 * $total} {
      return $stages
    }
    lappend stages $best
    set inst  $best
    set total $reach
  }
}

# Joins each stage's loads to its input net; returns what undoes it
proc clock_power_join {stages} {
  set undo {}
  foreach stage $stages {
    set input  [$stage findITerm A]
    set in_net [$input getNet]
    set out    [output_net $stage]
    set loads  [load_iterms $out]
    foreach load $loads {
      $load disconnect
      $load connect $in_net
    }
    $input disconnect
    lappend undo [list $stage $in_net $out $loads]
  }
  return $undo
}

proc clock_power_unjoin {undo} {
  foreach entry [lreverse $undo] {
    lassign $entry stage in_net out loads
    foreach load $loads {
      $load disconnect
      $load connect $out
    }
    [$stage findITerm A] connect $in_net
  }
}

proc clock_power_mean {} {
  set sum 0.0
  set count 0
  dict for {scene entries} $::clock_power_arrivals {
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc clock_power_trunk {} {
  global clock_power_window clock_power_slew
  set stages [clock_power_trunk_stages]
  set nets {}
  foreach stage $stages {
    lappend nets [[$stage findITerm A] getNet] [output_net $stage]
  }
  set nets [lsort -unique $nets]
  set clock_power_window [clock_power_window]
  set base_mean [clock_power_mean]
  puts [format "clock power: trunk %s, mean sink %.3f ns, %s" \
    [lmap stage $stages {$stage getName}] $base_mean [clock_power_format $clock_power_window]]
  set best [list $base_mean {} $clock_power_window {}]
  set count [llength $stages]
  for {set mask 1} {$mask < (1 << $count)} {incr mask} {
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
      if {$mask & (1 << $index)} {
        lappend chosen [lindex $stages $index]
      }
    }
    set undo [clock_power_join $chosen]
    set joined {}
    foreach net $nets {
      if {[driver_iterm $net] ne "NULL" && [llength [load_iterms $net]] > 0} {
        clock_power_model_net $net
        lappend joined $net
      }
    }
    # A driver whose joined net is past the slew target takes larger
    # buffers, up to the largest, on trial with the set.
    set sized {}
    foreach net $joined {
      set driver [[driver_iterm $net] getInst]
      while {[clock_power_local_slew $driver] > $clock_power_slew
             && [clock_power_is_buffer $driver] && [set larger [clock_power_next_size $driver]] ne ""} {
        lappend sized [list $driver [[$driver getMaster] getName]]
        $driver swapMaster [[ord::get_db] findMaster $larger]
      }
    }
    set window [clock_power_window]
    set mean   [clock_power_mean]
    set slew   0.0
    foreach net $joined {
      set slew [expr {max($slew, [clock_power_local_slew [[driver_iterm $net] getInst]])}]
    }
    set masters [lmap net $joined {[[[driver_iterm $net] getInst] getMaster] getName}]
    puts [format "clock power: trunk without %s, drivers %s, mean sink %.3f ns, slew %.3f ns, %s" \
      [lmap stage $chosen {$stage getName}] $masters $mean $slew [clock_power_format $window]]
    if {$slew <= $clock_power_slew + 1e-4 && $mean < [lindex $best 0] - 1e-4} {
      set best [list $mean $chosen $window [lmap entry $sized {list [lindex $entry 0] [[[lindex $entry 0] getMaster] getName]}]]
    }
    foreach entry [lreverse $sized] {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster [lindex $entry 1]]
    }
    clock_power_unjoin $undo
    foreach net $nets {
      clock_power_model_net $net
    }
  }
  lassign $best mean chosen window sized
  if {[llength $chosen] == 0} {
    set clock_power_window [clock_power_window]
    return
  }
  clock_power_join $chosen
  foreach entry $sized {
    lassign $entry driver master
    set before [[$driver getMaster] getName]
    if {$before ne $master} {
      $driver swapMaster [[ord::get_db] findMaster $master]
      clock_power_record $driver $before $master "trunk" 0 0
    }
  }
  set gone {}
  foreach stage $chosen {
    set out [output_net $stage]
    lappend gone $out
    dict unset ::clock_power_touched [$out getName]
    odb::dbNet_destroy $out
    clock_power_remove $stage NULL "trunk"
  }
  foreach net $nets {
    if {$net ni $gone && [driver_iterm $net] ne "NULL"} {
      dict set ::clock_power_touched [$net getName] $net
      clock_power_model_net $net
    }
  }
  set clock_power_window [clock_power_window]
}

clock_power_trunk
lassign [clock_power_free_tree $clock_power_clock] clock_power_tree clock_power_dummies
set clock_power_window [clock_power_window]
puts "clock power: trunk, [clock_power_format $clock_power_window]"

# =============================================================================
# Late branches
# =============================================================================

# Free-running buffers on the paths to the given sinks, in name order. The
# handles are addresses, and a list sorted by them changed order from run to
# run, which decided between upsizes of equal gain.
proc clock_power_paths {pins} {
  set buffers [dict create]
  foreach sink $pins {
    set path [sta::vertex_worst_arrival_path [lindex [$sink vertices] 0] max]
    foreach pin [$path pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [set inst [$iterm getInst]] in $::clock_power_tree} {
        dict set buffers [$inst getName] $inst
      }
    }
  }
  return [lmap name [lsort [dict keys $buffers]] {dict get $buffers $name}]
}

# A stage of a delay chain on a late path may be taken out, whatever the
# length of its nets: its input net then runs on to the next stage and is
# modelled as above. The chains on the port buffer's net were matched to a
# tree with repeaters on its trunk (run clock-tree-path-groups).
proc clock_power_joinable {inst} {
  set input  [$inst findITerm A]
  set output [output_net $inst]
  if {$input eq "NULL" || $output eq "NULL" || [set in_net [$input getNet]] eq "NULL"} {
    return 0
  }
  set previous [clock_power_driver $in_net]
  set next     [clock_power_loads $output]
  return [expr {$previous ne "NULL" && ([clock_power_is_buffer $previous] || [is_clock_gate $previous])
                && [llength [clock_power_loads $in_net]] == 1
                && [llength $next] == 1 && [clock_power_is_buffer [lindex $next 0]]}]
}

# Excess taken off by joining the stage's nets, and the slew at the joined
# net's driver after and before; the stage is put back
proc clock_power_join_gain {inst excess skew} {
  set in_net   [[$inst findITerm A] getNet]
  set out      [output_net $inst]
  set previous [clock_power_driver $in_net]
  set old_slew [clock_power_local_slew $previous]
  set undo [clock_power_join [list $inst]]
  clock_power_model_net $in_net
  set gain [expr {$excess - [lindex [clock_power_excess [clock_power_window] $skew] 0]}]
  set slew [clock_power_local_slew $previous]
  clock_power_unjoin $undo
  clock_power_model_net $in_net
  clock_power_model_net $out
  return [list $gain $slew $old_slew]
}

# While sinks lie past the insertion target (and with skew set, past the
# skew window), the buffer on their paths whose next size up takes the most
# off their excess for the area it adds is upsized. Area stands in for the
# added power, which is too slow to sum for each trial. A change must take
# 0.5% of the excess off (release 1.2 took 1%, and in attempt 2 the step
# stopped 0.17 ns past its target with no single upsizing above that), for
# at most 60 changes.
proc clock_power_speed_up {skew} {
  global clock_power_window
  for {set round 0} {$round < 60} {incr round} {
    lassign [clock_power_excess $clock_power_window $skew] excess pins
    if {$excess <= 0.0} {
      return
    }
    set best ""
    foreach inst [clock_power_paths $pins] {
      if {[clock_power_joinable $inst]} {
        lassign [clock_power_join_gain $inst $excess $skew] gain slew old_slew
        if {$gain > 0.005 * $excess && $slew <= max($::clock_power_slew, $old_slew) + 1e-4
            && ($best eq "" || [lindex $best 2] ne "join" || $gain > [lindex $best 0])} {
          set best [list $gain $inst join]
        }
        continue
      }
      if {$best ne "" && [lindex $best 2] eq "join"} {
        continue
      }
      set larger [clock_power_next_size $inst]
      if {$larger eq ""} {
        continue
      }
      set previous [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      set gain [expr {$excess - [lindex [clock_power_excess [clock_power_window] $skew] 0]}]
      $inst swapMaster $previous
      set area [expr {[[[ord::get_db] findMaster $larger] getArea] - [$previous getArea]}]
      if {$gain > 0.005 * $excess && ($best eq "" || $gain / $area > [lindex $best 0])} {
        set best [list [expr {$gain / $area}] $inst $larger]
      }
    }
    if {$best eq ""} {
      set clock_power_window [clock_power_window]
      return
    }
    lassign $best gain inst larger
    if {$larger eq "join"} {
      set in_net [[$inst findITerm A] getNet]
      set out    [output_net $inst]
      clock_power_join [list $inst]
      dict unset ::clock_power_touched [$out getName]
      odb::dbNet_destroy $out
      clock_power_remove $inst $in_net "late chain"
      clock_power_model_net $in_net
      global clock_power_tree clock_power_dummies
      lassign [clock_power_free_tree $::clock_power_clock] clock_power_tree clock_power_dummies
      set clock_power_window [clock_power_window]
      continue
    }
    set slew   [clock_power_local_slew $inst]
    set before [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    set clock_power_window [clock_power_window]
    clock_power_record $inst $before $larger "late" $slew [clock_power_local_slew $inst]
  }
}

clock_power_speed_up 0
puts "clock power: late branches, [clock_power_format $clock_power_window]"

# =============================================================================
# Delay chains
# =============================================================================

proc clock_power_net_length {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A stage inside a chain drives the next buffer alone and is driven by a
# buffer that drives it alone.
proc clock_power_is_stage {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [output_net $inst]
  if {$input eq "NULL" || $output eq "NULL"} {
    return 0
  }
  set previous [clock_power_driver $input]
  set next     [clock_power_loads $output]
  return [expr {$previous ne "NULL" && [clock_power_is_buffer $previous]
                && [llength [clock_power_loads $input]] == 1
                && [llength $next] == 1 && [clock_power_is_buffer [lindex $next 0]]
                && [clock_power_net_length $input] < $::clock_power_short_net
                && [clock_power_net_length $output] < $::clock_power_short_net}]
}

# The next buffer is connected to the stage's input net and the stage is
# removed, when the tree window holds without it.
proc clock_power_bypass {inst} {
  global clock_power_window
  set input     [$inst findITerm A]
  set input_net [$input getNet]
  set output    [output_net $inst]
  set next      [[lindex [clock_power_loads $output] 0] findITerm A]

  $next disconnect
  $next connect $input_net
  $input disconnect
  set window [clock_power_window]
  if {![clock_power_window_holds $window]} {
    $input connect $input_net
    $next disconnect
    $next connect $output
    return 0
  }
  set clock_power_window $window
  clock_power_remove $inst $input_net "chain"
  dict unset ::clock_power_touched [$output getName]
  odb::dbNet_destroy $output
  return 1
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  foreach inst [lreverse $clock_power_tree] {
    if {[clock_power_is_stage $inst] && [clock_power_bypass $inst]} {
      incr changed
    }
  }
  lassign [clock_power_free_tree $clock_power_clock] clock_power_tree clock_power_dummies
  if {$changed == 0} {
    break
  }
}
puts "clock power: delay chains, [clock_power_format $clock_power_window]"

# =============================================================================
# Smaller buffers
# =============================================================================

# Leaves first, since a leaf buffer delays only its own sinks. Each buffer
# takes the smallest master that passes, and the pass is repeated while any
# cell changes.
proc clock_power_shrink {} {
  global clock_power_tree clock_power_dummies clock_power_buffers clock_power_dummy clock_power_window
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    foreach inst [lreverse $clock_power_tree] {
      set current [lsearch -exact $clock_power_buffers [[$inst getMaster] getName]]
      for {set index 0} {$index < $current} {incr index} {
        if {[clock_power_try $inst [lindex $clock_power_buffers $index] "smaller"]} {
          incr changed
          break
        }
      }
    }
    foreach inst $clock_power_dummies {
      if {[[$inst getMaster] getName] ne $clock_power_dummy
          && [clock_power_try $inst $clock_power_dummy "dummy load"]} {
        incr changed
      }
    }
    puts "clock power: pass $pass, $changed cells changed, [clock_power_format $clock_power_window]"
    if {$changed == 0} {
      return
    }
  }
}

clock_power_shrink

# A skew still too wide is left to the clock balance that follows, which
# delays the early gated subtrees. With the branch gates' copies, subtrees
# start up to 0.9 ns before the latest sink, and speeding up the late
# branches instead weighs thousands of sinks for every buffer (run
# closure-second).

# =============================================================================
# Changes
# =============================================================================

puts [format "%-28s %-13s %-13s %-11s %8s %8s %8s" cell before after reason "load pF" "slew ns" "now ns"]
foreach name [lsort -dictionary [dict keys $clock_power_changes]] {
  lassign [dict get $clock_power_changes $name] before after reason load slew new_slew
  if {$after eq "removed"} {
    puts [format "%-28s %-13s %-13s %-11s %8s %8s %8s" $name $before $after $reason - - -]
  } else {
    puts [format "%-28s %-13s %-13s %-11s %8.4f %8.3f %8.3f" $name $before $after $reason $load $slew $new_slew]
  }
}

# Nets that lost a pin lose their wires
dict for {name net} $clock_power_touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set clock_power_masters [dict create]
foreach inst [lindex [clock_power_free_tree $clock_power_clock] 0] {
  dict incr clock_power_masters [[$inst getMaster] getName]
}
puts "clock power: [dict size $clock_power_changes] cells changed, free-running buffers now $clock_power_masters"
puts "clock power: nets to route again: [lsort [dict keys $clock_power_touched]]"
puts "clock power: after, [clock_power_format $clock_power_window]"
