# -----------------------------------------------------------------------------
# view_sdc.tcl : vma hand-off constraints of one mode
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set mode      [expr {[info exists ::env(VMA_MODE)] ? $::env(VMA_MODE) : "func"}]
set views_dir [expr {[info exists ::env(VMA_VIEWS_DIR)] ? [file normalize $::env(VMA_VIEWS_DIR)] : "$build_dir/views"}]
set source    constraints/vma_$mode.sdc
set corners   {slow typ fast}
if {![file exists $source]} {
  utl::error FLW 80 "no constraints for mode $mode ($source)"
}

# =============================================================================
# Constraints as sign-off reads them
# =============================================================================

# All three corners are loaded, with the parasitics that the Liberty views
# were written from, so that one reference register serves every corner.
read_libraries $corners
read_db $build_dir/6_final.odb
foreach corner $corners {
  set spef $views_dir/vma_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 81 "$spef is missing, the Liberty views come first"
  }
  read_spef -corner $corner $spef
}

set ::clock_tree_built     1
set ::flow_scan_en_free    0
set ::views_without_driver 0
read_sdc $source

set resolved $views_dir/vma_${mode}_resolved.sdc
write_sdc -no_timestamp -digits 4 $resolved

# =============================================================================
# Reference registers
# =============================================================================

# Each clock's port delays count from the register clock pin nearest the
# mean arrival at every corner.
set references {}
foreach clock [all_clocks] {
  set name  [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    utl::error FLW 82 "$name has no reference register, its tree is not built"
  }
  set pin [lindex $words [expr {$index + 1}]]
  set means {}
  foreach corner $corners {
    lappend means $corner [mean_clock_arrival $name $corner]
  }
  dict set references $name [list [get_full_name $pin] $means]
}

# =============================================================================
# Commands of the resolved constraints
# =============================================================================

set handle [open $resolved]
set text [read $handle]
close $handle
regsub -all {\\\n\s*} $text { } text

set buses {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
    dict lappend buses $bus $bit
  }
}

# Ports of a group, with every whole bus as one pattern
proc port_list {ports} {
  global buses
  set bits {}
  set names {}
  foreach port $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      lappend names $port
    }
  }
  dict for {bus present} $bits {
    if {[llength [lsort -unique $present]] == [llength [dict get $buses $bus]]} {
      lappend names "$bus\[*\]"
    } else {
      foreach bit [lsort -integer $present] {
        lappend names "$bus\[$bit\]"
      }
    }
  }
  return [lsort -dictionary $names]
}

# Each command goes to a section. A command that ends on one port joins the
# others that differ only in the port.
array set section_of {
  create_clock          clocks
  set_clock_uncertainty clocks
  set_propagated_clock  clocks
  set_case_analysis     mode
  set_timing_derate     variation
  set_driving_cell      drive
  set_load              drive
  set_input_delay       ports
  set_output_delay      ports
  set_max_delay         exceptions
  set_min_delay         exceptions
  set_false_path        exceptions
  set_multicycle_path   exceptions
  set_max_transition    rules
  set_max_capacitance   rules
  set_max_fanout        rules
}

set groups {}
set order  {}
set port_clocks {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
    continue
  }
  set command [lindex [split $line] 0]
  if {![info exists section_of($command)]} {
    utl::error FLW 84 "no section for '$command' in $resolved"
  }
  set section $section_of($command)
  if {$command in {set_input_delay set_output_delay}} {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} {
      utl::error FLW 86 "port delay without a clock in $resolved: $line"
    }
    set section [list ports $clock]
  }

  # Trailing zeros of plain numbers go, and so does -add_delay, since no
  # port has delays on two clocks (checked below).
  set words {}
  foreach word [split $line " "] {
    if {[regexp {^-?\d+\.\d+$} $word]} {
      set word [string trimright [string trimright $word 0] .]
    }
    lappend words $word
  }
  set line [join $words " "]
  regsub -all { -add_delay} $line {} line
  while {[regexp {\[list ((?:\[get_ports \{[^\}]+\}\]\s*)+)\]} $line whole members]} {
    set ports [regexp -all -inline {[^\{\}\s]+(?=\}\])} $members]
    set line [string map [list $whole "\[get_ports \{[join [port_list $ports] " "]\}\]"] $line]
  }
  while {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    set variable ""
    dict for {clock entry} $references {
      if {[lindex $entry 0] eq $pin} {
        set variable ${clock}_reference
      }
    }
    if {$variable eq ""} {
      utl::error FLW 85 "reference pin $pin is none of the clocks' reference registers"
    }
    set line [string map [list "\[get_pins \{$pin\}\]" "\$$variable"] $line]
  }
  if {$section_of($command) eq "ports"} {
    regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port
    if {[dict exists $port_clocks $port] && [dict get $port_clocks $port] ne $clock} {
      utl::error FLW 87 "$port has delays on [dict get $port_clocks $port] and $clock"
    }
    dict set port_clocks $port $clock
  }
  if {[regexp {^(.*) \[get_ports \{([^\}\s]+)\}\]$} $line -> head port]} {
    set key [list $section $head]
    if {![dict exists $groups $key]} {
      lappend order $key
    }
    dict lappend groups $key $port
  } elseif {![dict exists $groups [list $section $line]]} {
    lappend order [list $section $line]
    dict set groups [list $section $line] {}
  }
}

# A long command is broken ahead of its ports, and a long port list after
# 88 columns.
proc command_text {head ports} {
  if {[llength $ports] == 0} {
    return $head
  }
  set lines {}
  set current "$head \[get_ports \{"
  if {[string length $current] > 60} {
    lappend lines "$head \\"
    set current "  \[get_ports \{"
  }
  set first 1
  foreach name [port_list $ports] {
    if {!$first && [string length "$current $name"] > 88} {
      lappend lines "$current \\"
      set current "  $name"
    } elseif {$first} {
      append current $name
    } else {
      append current " $name"
    }
    set first 0
  }
  lappend lines "$current\}\]"
  return [join $lines "\n"]
}

# =============================================================================
# Header
# =============================================================================

set rule [string repeat "-" 77]
set title [string repeat "=" 77]
array set mode_name {func "functional mode" shift "scan shift mode"}

set header [list \
  "# $rule" \
  "# vma_$mode.sdc : vma hand-off constraints, $mode_name($mode)" \
  "# $rule" \
  "#" \
  "# Generated by flow/vma/view_sdc.tcl from $source" \
  "# on the routed layout, with the values that sign-off timed. Change the" \
  "# source and build the views again rather than edit this file." \
  "#" \
  "# Port delays count from the mean clock arrival at the macro's registers," \
  "# not from the clock ports. Each names, as its -reference_pin, the register" \
  "# clock pin whose arrival lies nearest that mean at all three corners, so the" \
  "# file is read with the macro's netlist (vma.v) and parasitics" \
  "# (vma_CORNER.spef). With the Liberty models, which have no such pin, add the" \
  "# mean arrival below to every port delay. Sign-off loads one corner a" \
  "# session and may take another register near the mean at that corner." \
  "#" \
  "# Mean register clock arrival from the clock port, ns" \
  "#"]
lappend header [format "#   %-9s %8s %8s %8s" clock {*}$corners]
dict for {clock entry} $references {
  lassign $entry pin means
  lappend header [format "#   %-9s %8.3f %8.3f %8.3f" $clock {*}[dict values $means]]
}
lappend header \
  "#" \
  "# The chip must supply each clock at its period below, with no more jitter" \
  "# than the setup uncertainty leaves for it, each input between its -min and" \
  "# -max input delay after the reference arrival, through a driver no weaker" \
  "# than the driving cell below, and no more output load than set_load gives." \
  "# An output is valid from its -min output delay after the reference arrival" \
  "# and settles its -max output delay before the next edge. Ports under case" \
  "# analysis must be held at that value throughout the mode."

# =============================================================================
# Output
# =============================================================================

array set section_title {
  clocks     Clocks
  mode       Mode
  variation  "On-chip variation"
  drive      "Drive and load"
  exceptions "Clock-domain crossings and exceptions"
  reference  "Port delay reference"
  rules      "Design rules"
}
set sections {clocks mode variation drive exceptions reference}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set section_title([list ports $clock_name]) "Ports, $clock_name"
  lappend sections [list ports $clock_name]
}
lappend sections rules

set body {}
foreach section $sections {
  set commands {}
  if {$section eq "reference"} {
    dict for {clock entry} $references {
      lappend commands [format "set %-18s \[get_pins \{%s\}\]" ${clock}_reference [lindex $entry 0]]
    }
  }
  foreach key $order {
    lassign $key key_section head
    if {$key_section eq $section} {
      lappend commands [command_text $head [dict get $groups $key]]
    }
  }
  if {[llength $commands] == 0} {
    continue
  }
  lappend body "" "# $title" "# $section_title($section)" "# $title" "" {*}$commands
}

set output $views_dir/vma_$mode.sdc
set handle [open $output w]
puts $handle [join [concat $header $body] "\n"]
close $handle
file delete $resolved
puts "wrote $output, [llength $order] commands from [llength [split $text "\n"]] lines"
