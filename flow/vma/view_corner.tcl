# -----------------------------------------------------------------------------
# view_corner.tcl : vma parasitics and Liberty model at one corner
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

# One corner a session, so that the model holds only that corner's delays
set corner    $::env(VMA_CORNER)
set views_dir [expr {[info exists ::env(VMA_VIEWS_DIR)] ? [file normalize $::env(VMA_VIEWS_DIR)] : "$build_dir/views"}]
file mkdir $views_dir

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

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
write_spef $views_dir/vma_$corner.spef
read_spef $views_dir/vma_$corner.spef

# =============================================================================
# Functional constraints without the input driver
# =============================================================================

set ::clock_tree_built      1
set ::flow_scan_en_free     0
set ::views_without_driver  1
read_sdc $sdc_func

puts [format "%s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# =============================================================================
# On-chip variation in the check arcs
# =============================================================================

# write_timing_model leaves the timing derates out. The top derates the
# model's delay arcs itself but never its setup and hold arcs, so the derated
# share of each check arc is measured here and added to the model.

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

set derated [check_margins]
unset_timing_derate
set plain [check_margins]

# =============================================================================
# Liberty model
# =============================================================================

set lib_file $views_dir/vma_$corner.lib
write_timing_model -library_name vma_$corner -cell_name vma $lib_file

# Paths under an exception (the id_strap bound) have no check path end, so
# their arcs keep the value written.
set handle [open $lib_file]
set lines [split [read -nonewline $handle] "\n"]
close $handle

set sides   {setup_rising max hold_rising min}
set pin     ""
set related ""
set side    ""
set edge    ""
set patched 0
set result  {}
foreach line $lines {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set side ""
  } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
    set side ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set side [expr {[dict exists $sides $type] ? [dict get $sides $type] : ""}]
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$side ne "" && [regexp {^(\s+values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
    set key [list $pin $related $side $edge]
    if {[dict exists $derated $key] && [dict exists $plain $key]} {
      set value [expr {$value + [dict get $derated $key] - [dict get $plain $key]}]
      set line  [format "%s%.5f%s" $head $value $tail]
      incr patched
    }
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
  utl::error FLW 70 "$corner: $measured check margins measured, $patched found in $lib_file"
}

set handle [open $lib_file w]
puts $handle [join $result "\n"]
close $handle
puts "$corner: on-chip variation added to $patched check arc values"
