# -----------------------------------------------------------------------------
# extracted_loads.tcl : nets whose extracted load nears the driver's limit
# -----------------------------------------------------------------------------

# The load repair estimates the nets that it looks at from placement, and a
# routed net that detours round an SRAM stack reads well above its estimate.
# An SRAM read register output ran 470 um to the next bank's register and
# 490 um to its inverter, 273 fF extracted, and read 305.5 fF at the slow
# corner in sign-off against the register's 300 fF limit, after two load
# repairs with 15% and 25% margins had passed it (run apb-response-arc).
# Nets are therefore judged here on the extracted parasitics, as sign-off
# scales them, and a net above a share of its driver's Liberty limit gets a
# buffer beside its driver for its far loads.

# Sign-off scales the nominal capacitance by 1.12 at the slow corner; the
# ECO's slow corner reads the extraction at 1.11.
set ::extracted_load_scale [expr {1.12 / 1.11}]
set ::extracted_load_cell  sg13g2_buf_4
set ::extracted_load_reach 100

# max_capacitance of every output pin of a Liberty file, by cell/pin
proc liberty_cap_limits {lib_file} {
  set limits [dict create]
  set cell ""
  set pin  ""
  set default ""
  set f [open $lib_file]
  while {[gets $f line] >= 0} {
    if {[regexp {default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $f
  if {$default eq "" || [dict size $limits] == 0} {
    utl::error FLW 81 "no max_capacitance read from $lib_file"
  }
  return $limits
}

# Signal nets driven by a standard cell whose slow-corner capacitance, as
# sign-off scales it, exceeds the share of the driver's limit: a list of
# {net driver share} with the net's capacitance over the limit as share
proc extracted_load_faults {share} {
  global platform_dir
  set limits [liberty_cap_limits $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set scene  [sta::find_scene slow]
  set faults {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      continue
    }
    set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
    if {![dict exists $limits $key]} {
      continue
    }
    set cap [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e12 * $::extracted_load_scale}]
    set ratio [expr {$cap / [dict get $limits $key]}]
    if {$ratio > $share} {
      lappend faults [list $net $driver $ratio]
    }
  }
  return $faults
}

# Each net above the share gets a buffer beside its driver, which takes the
# loads farther than the reach from the driver (all loads if none is). The
# nets that changed are returned, for the caller's reroute.
proc buffer_extracted_loads {share tag} {
  set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach   [expr {$::extracted_load_reach * $dbu}]
  set changed {}
  set count   0
  foreach fault [extracted_load_faults $share] {
    lassign $fault net driver ratio
    set box [$driver getBBox]
    set dx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy  [expr {([$box yMin] + [$box yMax]) / 2}]
    set far  {}
    set all  {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend all $pin
      set lbox [$iterm getBBox]
      set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
      set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
      if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
        lappend far $pin
      }
    }
    if {[llength $all] == 0 || [$net getBTerms] ne ""} {
      puts [format "extracted load %s: %.0f%% of its limit, left (port net or no loads)" [$net getName] [expr {100 * $ratio}]]
      continue
    }
    set loads [expr {[llength $far] > 0 ? $far : $all}]
    set name  [$net getName]
    lappend changed $net
    set buffer [insert_buffer -buffer_cell $::extracted_load_cell -load_pins $loads \
                  -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
                  -buffer_name ${tag}_load -net_name ${tag}_load_net]
    lappend changed [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
    incr count
    puts [format "extracted load %s: %.0f%% of the %s limit at slow, buffer %s for %d of %d loads" \
      $name [expr {100 * $ratio}] [[[$driver getInst] getMaster] getName] [get_full_name $buffer] \
      [llength $loads] [llength $all]]
  }
  puts "extracted loads: $count buffers above [expr {round(100 * $share)}]% of the limit"
  return $changed
}
