# -----------------------------------------------------------------------------
# view_corner.tcl : vma parasitics and Liberty model at one corner
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

# One corner and one mode a session, so that the model holds only that
# corner's delays and that mode's arcs
set corner    $::env(VMA_CORNER)
set mode      [expr {[info exists ::env(VMA_MODE)] ? $::env(VMA_MODE) : "func"}]
set views_dir [expr {[info exists ::env(VMA_VIEWS_DIR)] ? [file normalize $::env(VMA_VIEWS_DIR)] : "$build_dir/views"}]
file mkdir $views_dir

array set mode_sdc [list func $sdc_func shift $flow_root/constraints/vma_shift.sdc]
array set mode_tag {func "" shift _shift}
if {![info exists mode_sdc($mode)]} {
  utl::error FLW 71 "VMA_MODE must be func or shift, not $mode"
}

read_libraries [list $corner]
read_db $build_dir/6_final.odb
set_wire_parasitics

# =============================================================================
# Parasitics
# =============================================================================

# The kit's flow has one set of extraction rules. Sign-off scales their
# capacitance by 1.12 at the slow corner and by 0.88 at the fast corner and
# leaves resistance as it is, and the views do the same.
array set cap_factor {
  slow 1.12
  typ  1.00
  fast 0.88
}

# The shift view reads the parasitics that the functional view of the same
# corner wrote.
set spef $views_dir/vma_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
  write_spef $spef

  # Date emptied, so that the same layout gives the same bytes
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
    utl::error FLW 151 "$spef has no *DATE line"
  }
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
} elseif {![file exists $spef]} {
  utl::error FLW 72 "$spef is missing, the functional view of $corner comes first"
}
read_spef $spef

# =============================================================================
# Constraints of the mode without the input driver
# =============================================================================

# The shift constraints have no switch for the driver, so set_driving_cell
# is ignored while either mode's constraints are read.
set ::clock_tree_built      1
set ::flow_scan_en_free     0
set ::views_without_driver  1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $mode_sdc($mode)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

puts [format "%s %s: setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# =============================================================================
# On-chip variation in the check and clock insertion arcs
# =============================================================================

# write_timing_model leaves the timing derates out. The top derates the
# model's delay arcs itself but never its setup and hold arcs, nor the
# internal clock latency of its clock pins, so the derated share of each is
# measured here and added to the model.

# Largest setup or hold margin of every input, by capture clock, side and
# data edge, as write_timing_model takes it: data delay from the port, plus
# the check, less the capture clock's delay (the reverse for hold)
proc check_margins {} {
  set margins {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set path_ends [find_timing_paths -${edge}_from $port -path_delay $side \
                         -group_path_count 100000 -endpoint_path_count 1]
        foreach path_end $path_ends {
          if {![$path_end is_check]} {
            continue
          }
          set points [get_property $path_end points]
          set data   [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set clock  [sta::time_sta_ui [$path_end target_clk_delay]]
          set check  [sta::time_sta_ui [$path_end margin]]
          if {$side eq "max"} {
            set margin [expr {$data + $check - $clock}]
          } else {
            set margin [expr {$clock + $check - $data}]
          }
          set capture [get_name [get_property $path_end endpoint_clock]]
          set key [list [get_full_name $port] $capture $side $edge]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# Earliest and latest register clock arrival of each clock port, by edge
proc clock_latencies {} {
  set latencies {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 5
    set report [sta::redirect_string_end]
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge\n.*?\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency\n" $report -> earliest latest]} {
        utl::error FLW 73 "no $edge latency of $port in report_clock_latency"
      }
      dict set latencies [list $port min_clock_tree_path $edge] $earliest
      dict set latencies [list $port max_clock_tree_path $edge] $latest
    }
  }
  return $latencies
}

# write_timing_model writes the arcs of bounded paths as plain checks, with
# or without the bounds, so the crossing and id_strap bounds are lifted while
# the margins are measured. Under a bound a path ends on the bound, or for
# hold not at all, and its arc would miss the on-chip variation.
foreach {from to} {apb_pclk core_clk core_clk apb_pclk} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
}
if {$mode eq "func"} {
  unset_path_exceptions -from [get_ports {id_strap[*]}] -to [get_clocks apb_pclk]
}

set derated [check_margins]
set derated_latencies [clock_latencies]
unset_timing_derate
set plain [check_margins]
set plain_latencies [clock_latencies]

# =============================================================================
# Liberty model
# =============================================================================

set library vma$mode_tag($mode)_$corner
set lib_file $views_dir/$library.lib
write_timing_model -library_name $library -cell_name vma $lib_file

set handle [open $lib_file]
set lines [split [read -nonewline $handle] "\n"]
close $handle

set sides   {setup_rising max hold_rising min}
set pin     ""
set related ""
set side    ""
set tree    ""
set edge    ""
set patched 0
set trees   0
set result  {}
foreach line $lines {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set side ""
    set tree ""
  } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
    set side ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set side [expr {[dict exists $sides $type] ? [dict get $sides $type] : ""}]
    set tree [expr {$type in {min_clock_tree_path max_clock_tree_path} ? $type : ""}]
  } elseif {[regexp {(?:(rise|fall)_constraint|cell_(rise|fall))\(scalar\)} $line -> check_edge delay_edge]} {
    set edge "$check_edge$delay_edge"
  } elseif {$side ne "" && [regexp {^(\s+values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set key [list $pin $related $side $edge]
    if {[dict exists $derated $key] && [dict exists $plain $key]} {
      set value [expr {$value + [dict get $derated $key] - [dict get $plain $key]}]
      set line  [format "%s%.5f%s" $head $value $tail]
      incr patched
    }
  } elseif {$tree ne "" && [regexp {^(\s+values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set key [list $pin $tree $edge]
    if {![dict exists $derated_latencies $key]} {
      utl::error FLW 74 "$mode $corner: no clock latency measured for $key"
    }
    set value [expr {$value + [dict get $derated_latencies $key] - [dict get $plain_latencies $key]}]
    set line  [format "%s%.5f%s" $head $value $tail]
    incr trees
  }
  lappend result $line
}

set measured 0
dict for {key value} $derated {
  if {[dict exists $plain $key]} {
    incr measured
  }
}
if {$patched != $measured} {
  utl::error FLW 70 "$mode $corner: $measured check margins measured, $patched found in $lib_file"
}
if {$trees != [dict size $derated_latencies]} {
  utl::error FLW 75 "$mode $corner: [dict size $derated_latencies] clock latencies measured, $trees found in $lib_file"
}

# write_timing_model writes the timing groups of a pin in an order that is
# not fixed. Two runs on one layout put core_clk's checks on id_strap[1]
# before and after apb_pclk's at typ (run stage-repeat). The groups of each
# pin are put in order of related pin and timing type.
set ordered {}
set groups  {}
set group   {}
foreach line $result {
  if {[llength $group] > 0} {
    lappend group $line
    if {$line eq "      \}"} {
      lappend groups [list [lindex $group 1] [lindex $group 2] [join $group "\n"]]
      set group {}
    }
    continue
  }
  if {$line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  foreach entry [lsort -index 0 [lsort -index 1 $groups]] {
    lappend ordered [lindex $entry 2]
  }
  set groups {}
  lappend ordered $line
}
if {[llength $group] > 0 || [llength $groups] > 0} {
  utl::error FLW 152 "$mode $corner: $lib_file ends inside a timing group"
}

set handle [open $lib_file w]
puts $handle [join $ordered "\n"]
close $handle
puts "$mode $corner: on-chip variation added to $patched check arc values and $trees clock insertion values"
