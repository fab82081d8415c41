# -----------------------------------------------------------------------------
# pair_timing.tcl : vma_pair timing at one corner, flat or by model
# -----------------------------------------------------------------------------

# PAIR_CORNER       slow, typ or fast
# PAIR_MODE         func or shift, the row's constraints of that mode
# PAIR_LEVEL        flat (both netlists) or model (vma by its Liberty view)
# PAIR_NETLIST      netlist of vma_pair
# PAIR_SPEF         parasitics of vma_pair
# VMA_NETLIST       netlist of vma (flat)
# VMA_SPEF          parasitics of vma, read for each instance (flat)
# VMA_LIB           Liberty view of vma for the mode (model)
# PAIR_PORTS        file for the port figures, none when empty
# PAIR_SRAM_LIB     SRAM Liberty in place of the kit's (flat), optional

set corner $::env(PAIR_CORNER)
set mode   $::env(PAIR_MODE)
set level  $::env(PAIR_LEVEL)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
  slow RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C
  typ  RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C
  fast RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C
}

# The macro's own bound on its clock-domain crossings, one core period in
# the functional mode and one shift period in the shift mode
array set crossing_bound {
  func  8.333
  shift 40.0
}

# =============================================================================
# Design
# =============================================================================

read_liberty $platform_dir/lib/$stdcell_lib($corner).lib
if {$level eq "flat"} {
  if {[info exists ::env(PAIR_SRAM_LIB)]} {
    read_liberty $::env(PAIR_SRAM_LIB)
  } else {
    read_liberty $sram_dir/$sram_lib($corner).lib
  }
  read_verilog $::env(VMA_NETLIST)
} else {
  read_liberty $::env(VMA_LIB)
}
read_verilog $::env(PAIR_NETLIST)
link_design vma_pair

read_spef $::env(PAIR_SPEF)
if {$level eq "flat"} {
  foreach instance {u_vma0 u_vma1} {
    read_spef -path $instance $::env(VMA_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc constraints/vma_pair_$mode.sdc

# One view serves every instance ID, and its writer leaves id_strap free. For
# the port figures the row's tie cells come off the straps, so that the
# comparators are timed for any ID in both sessions, not only for the two IDs
# of this row. A tie cell taken off after the first timing update keeps its
# constant in the timer, so this comes before it.
if {$::env(PAIR_PORTS) ne ""} {
  set straps 0
  foreach tie [get_cells -quiet -filter "ref_name =~ sg13g2_tie*"] {
    foreach pin [get_pins -of_objects $tie -filter "direction == output"] {
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -quiet -of_objects $net -filter "full_name =~ u_vma*/id_strap*"]] > 0} {
        disconnect_pin $net $pin
        incr straps
      }
    }
  }
  if {$straps == 0} {
    puts "Error: no tie cell drives an id_strap pin"
    exit 1
  }
  puts "RESULT straps $straps"
}

# The crossings inside each macro keep the bounds of the macro's own
# constraints, which the top's constraints leave to the macro.
proc crossing_bounds {action} {
  global crossing_bound mode
  foreach {from to} {apb_pclk core_clk core_clk apb_pclk} {
    if {$action eq "set"} {
      set_max_delay -ignore_clock_latency $crossing_bound($mode) -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    } else {
      unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

if {$level eq "flat"} {
  crossing_bounds set
}

# =============================================================================
# Parasitics and slack
# =============================================================================

# Drivers without parasitics are counted, less those that drive nothing (the
# tree builder's dummy loads).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
    # The report escapes the brackets of instance names, which get_pins then
    # misreads, so the pin is found by its plain name.
    set pin [sta::find_pin [string map {\\[ [ \\] ]} $name]]
    if {$pin eq "" || $pin eq "NULL"} {
      puts "no parasitics, and no such pin: $name"
      incr unannotated
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      incr unannotated
      puts "no parasitics: $name"
    }
  }
}
puts "RESULT unannotated $unannotated"
puts [format "RESULT setup %.4f" [sta::worst_slack -max]]
puts [format "RESULT hold %.4f" [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
if {$::env(PAIR_PORTS) eq ""} {
  exit 0
}

# =============================================================================
# Port figures
# =============================================================================

# Every figure is a delay that does not depend on where the top's port delays
# are referenced, so the flat netlist and the model give the same number for
# the same layout. One line for each figure:
#   pass     input  output    output arrival less input arrival
#   capture  input  clock     data delay to the register, plus its setup time
#                             (less its hold time), less the capture clock's
#                             arrival from its port
#   launch   clock  output    output arrival from the clock edge at the port
#   clock    clock  registers clock arrival at the registers, internal
#                             latency of the model included
# An end of another kind is written as unread, and fails the comparison.
#
# Only the row's own constraints may shape the figures, so the macros'
# crossing bounds come off again. Otherwise an input captured in the other
# clock domain would end on a bound in the flat netlist and on a check in
# the model.
if {$level eq "flat"} {
  crossing_bounds unset
}

set lines {}
proc figure {kind from to side edge value} {
  global lines
  lappend lines [format "%s %s %s %s %s %.4f" $kind $from $to $side $edge $value]
}

proc unread {from to side edge what} {
  global lines
  lappend lines [format "unread %s %s %s %s %s" $from $to $side $edge $what]
}

proc keep_worst {figures_name key side value} {
  upvar $figures_name figures
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } elseif {$side eq "max"} {
    dict set figures $key [expr {max([dict get $figures $key], $value)}]
  } else {
    dict set figures $key [expr {min([dict get $figures $key], $value)}]
  }
}

# Inputs: every end reached from each edge at each input
set clock_ports [get_ports {core_clk apb_pclk}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend inputs $port
  }
}

foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set figures {}
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set points [get_property $path_end points]
        set start  [get_property [lindex $points 0] arrival]
        set end    [get_property [lindex $points end] arrival]
        if {[$path_end is_output_delay]} {
          set output [get_full_name [get_property $path_end endpoint]]
          keep_worst figures [list pass $output] $side [expr {$end - $start}]
        } elseif {[$path_end is_check]} {
          set margin  [sta::time_sta_ui [$path_end margin]]
          set capture [sta::time_sta_ui [$path_end target_clk_delay]]
          if {$side eq "min"} {
            set margin [expr {-$margin}]
          }
          set clock [get_name [get_property $path_end endpoint_clock]]
          keep_worst figures [list capture $clock] $side [expr {$end - $start + $margin - $capture}]
        } else {
          unread $name [get_full_name [get_property $path_end endpoint]] $side $edge [$path_end type]
        }
      }
      dict for {key value} $figures {
        lassign $key kind to
        figure $kind $name $to $side $edge $value
      }
    }
  }
}

# Outputs: register launches alone, with every path from an input cut
set_false_path -from $inputs
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -from $clock -${edge}_to [all_outputs] -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set output [get_full_name [get_property $path_end endpoint]]
        if {![$path_end is_output_delay]} {
          unread $clock_name $output $side $edge [$path_end type]
          continue
        }
        set points [get_property $path_end points]
        figure launch $clock_name $output $side $edge [get_property [lindex $points end] arrival]
      }
    }
  }
}

# Clocks: earliest and latest arrival at the registers of both macros
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 4
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $report -> earliest latest]} {
    unread $clock_name registers min rise "report_clock_latency"
    unread $clock_name registers max rise "report_clock_latency"
    continue
  }
  figure clock $clock_name registers min rise $earliest
  figure clock $clock_name registers max rise $latest
}

set handle [open $::env(PAIR_PORTS) w]
puts $handle [join $lines "\n"]
close $handle
puts "RESULT ports [llength $lines]"
exit 0
