# -----------------------------------------------------------------------------
# clock_power.tcl : idle-power clock tree, wire models at every corner
# -----------------------------------------------------------------------------

# Release 1.3's script gives each clock net that it joins or takes apart a
# pi model and Elmore delays from its pins' places. The timer keeps them for
# the command scene alone, the slow corner, so at the fast corner a joined
# net read its pins' load only, and the stage's fast hold was optimistic
# (+0.013 ns at sign-off against its own 0.03 ns margin). Here both model
# commands are applied at every scene, with the fast corner's wire as
# extract.tcl writes it: the slow models hold the maximum RC, 1.11 times the
# nominal, and the fast corner reads the nominal resistance and 0.88 times
# the nominal capacitance. A pi model's capacitance and resistance take their
# own scale, an Elmore delay the resistance's.
set clock_power_scene_scale [dict create \
  slow [list 1.0 1.0] \
  fast [list [expr {0.88 / 1.11}] [expr {1.0 / 1.11}]]]

rename sta::set_pi_model sta::set_pi_model_command_scene
rename sta::set_elmore   sta::set_elmore_command_scene

# Runs body once at each scene, with cap and res set to its scale
proc clock_power_each_scene {body} {
  set command [sta::cmd_scene]
  foreach scene [sta::scenes] {
    if {![dict exists $::clock_power_scene_scale $scene]} {
      utl::error FLW 170 "no wire scale for scene $scene"
    }
    lassign [dict get $::clock_power_scene_scale $scene] cap res
    sta::set_cmd_scene [sta::find_scene $scene]
    uplevel 1 [list set cap $cap]
    uplevel 1 [list set res $res]
    uplevel 1 $body
  }
  sta::set_cmd_scene [sta::find_scene $command]
}

# The pin load stays in c1 at every corner; only the wire is scaled.
proc sta::set_pi_model {driver c2 rpi c1} {
  ::clock_power_each_scene {
    sta::set_pi_model_command_scene $driver [expr {$c2 * $cap}] [expr {$rpi * $res}] $c1
  }
}

proc sta::set_elmore {driver load elmore} {
  ::clock_power_each_scene {
    sta::set_elmore_command_scene $driver $load [expr {max($elmore * $res, 1e-6)}]
  }
}

source flow/vma_1_3/clock_power.tcl
