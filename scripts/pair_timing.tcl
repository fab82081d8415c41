# -----------------------------------------------------------------------------
# pair_timing.tcl : vma_pair timing at one corner, flat or by model
# -----------------------------------------------------------------------------

# PAIR_CORNER       slow, typ or fast
# PAIR_MODE         flat (both netlists) or model (vma by its Liberty view)
# PAIR_NETLIST      netlist of vma_pair
# PAIR_SPEF         parasitics of vma_pair
# VMA_NETLIST       netlist of vma (flat)
# VMA_SPEF          parasitics of vma, read for each instance (flat)
# VMA_LIB           Liberty view of vma (model)
# PAIR_PORTS        file for the port figures, none when empty
# PAIR_SRAM_LIB     SRAM Liberty in place of the kit's (flat), optional

set corner $::env(PAIR_CORNER)
set mode   $::env(PAIR_MODE)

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

# =============================================================================
# Design
# =============================================================================

read_liberty $platform_dir/lib/$stdcell_lib($corner).lib
if {$mode eq "flat"} {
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
if {$mode eq "flat"} {
  foreach instance {u_vma0 u_vma1} {
    read_spef -path $instance $::env(VMA_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc constraints/vma_pair_func.sdc

# The crossings inside each macro keep the bounds of the macro's own
# functional constraints, which the top's constraints leave to the macro.
if {$mode eq "flat"} {
  set core_period 8.333
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
}

# Drivers without parasitics are counted, less those that drive nothing (the
# tree builder's dummy loads).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+/\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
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

# Each figure is independent of where the top's port delays are referenced,
# which differs between a flat netlist and a model:
#   port    input to output, arrival at the output less arrival at the input
#   capture input to register, that delay plus the setup time (less the hold
#           time) and less the capture clock's arrival from its port
#   launch  register to output, arrival at the output from the clock edge at
#           the port, insertion included
proc end_figure {path_end side} {
  set points [get_property $path_end points]
  set start  [get_property [lindex $points 0] arrival]
  set end    [get_property [lindex $points end] arrival]
  if {[$path_end is_output_delay]} {
    if {[get_property [get_property $path_end startpoint] direction] eq "input"} {
      return [list port [expr {$end - $start}]]
    }
    return [list launch $end]
  }
  set margin  [sta::time_sta_ui [$path_end margin]]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  if {$side eq "min"} {
    set margin [expr {-$margin}]
  }
  return [list capture [expr {$end - $start + $margin - $capture}]]
}

set clocks [get_ports {core_clk apb_pclk}]
set lines  {}
foreach port [get_ports *] {
  if {[lsearch -exact $clocks $port] >= 0} {
    continue
  }
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    }
    set figures {}
    foreach path_end $ends {
      if {![$path_end is_output_delay] && ![$path_end is_check]} {
        continue
      }
      lassign [end_figure $path_end $side] kind value
      if {$direction eq "output" && $kind eq "port"} {
        continue
      }
      if {![dict exists $figures $kind]} {
        dict set figures $kind $value
      } elseif {$side eq "max"} {
        dict set figures $kind [expr {max([dict get $figures $kind], $value)}]
      } else {
        dict set figures $kind [expr {min([dict get $figures $kind], $value)}]
      }
    }
    dict for {kind value} $figures {
      lappend lines [format "%s %s %s %.4f" $name $kind $side $value]
    }
  }
}
set handle [open $::env(PAIR_PORTS) w]
puts $handle [join $lines "\n"]
close $handle
puts "RESULT ports [llength $lines]"
exit 0
