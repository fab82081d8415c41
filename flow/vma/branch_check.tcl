# -----------------------------------------------------------------------------
# branch_check.tcl : branch clock gate sinks and their gates
# -----------------------------------------------------------------------------

# A branch gate is a clock gate whose gated clock reaches other clock gates.
# Its sinks are the clock pins on its gated net before the tree is built:
# fine gates, registers and SRAM clock pins.
proc branch_sinks {block} {
  set sinks {}
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads {}
    set heads_branch 0
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend loads [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
      if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        set heads_branch 1
      }
    }
    if {$heads_branch} {
      lappend sinks {*}$loads
    }
  }
  return $sinks
}

# A sink must reach, through tree buffers and delay cells only, its branch
# gate or one of the copies named after it (gate_2, gate_3 ...).
proc branch_gate_faults {block sinks} {
  set faults {}
  foreach sink $sinks {
    lassign $sink inst_name pin_name gate_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      lappend faults "$inst_name: not in the layout"
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    set found ""
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        set found "port [[lindex [$net getBTerms] 0] getName]"
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        set found [$driver getName]
        break
      }
    }
    set suffix [string range $found [string length $gate_name] end]
    if {![string equal -length [string length $gate_name] $found $gate_name]
        || !($suffix eq "" || [regexp {^_[0-9]+$} $suffix])} {
      lappend faults "$inst_name/$pin_name: clocked from $found, not from $gate_name"
    }
  }
  return $faults
}
