# -----------------------------------------------------------------------------
# check_clock_tree.tcl : clock insertion, skew and slew at every tree pin
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

set insertion_limit 2.7
set skew_limit      0.6
set corners         {slow typ fast}
set modes           {func shift}

# Clock slew in ps. Sign-off holds the clock pins to 150 ps at the typical
# corner, and the check holds every pin of the trees to it there and at the
# fast corner. The specification and the SDC set no clock slew at the slow
# corner, where the tree reads up to 1.6 times its typical slew. There every
# pin is held to the tightest Liberty limit of any tree pin, the SRAM clock
# pins' maximum transition of 0.595 ns.
set slew_limit(typ)  150
set slew_limit(fast) 150
set slew_limit(slow) 595

# =============================================================================
# One corner and mode
# =============================================================================

# Every pin of a tree: the clock port's loads, and through every buffer,
# inverter, clock gate or other cell whose output carries the clock, the
# loads and outputs of that cell, down to the clock pins of registers,
# latches and SRAMs. The timer's own clock network is added, so that a clock
# through any other cell is counted too. A pin without a clock or a slew is
# unreadable and fails the check, so a tree that the timer cannot trace
# fails too.
proc passes_clock {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {[llength $cell] == 1 && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return 1
  }
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc tree_pins {} {
  set block [ord::get_db_block]
  set pins  [dict create]
  set nets  {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin  [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        dict set pins [get_full_name $pin] $pin
      } else {
        dict set pins $name ""
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet "[[$output getInst] getName]/[[$output getMTerm] getName]"]
        if {[passes_clock [$iterm getInst]] || ([llength $pin] == 1 && [llength [get_property $pin clocks]] > 0)} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}

if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  set mode   $::env(CHECK_MODE)

  # load_database reads $sdc_func. A damaged copy of either mode's SDC can
  # stand in for it (CHECK_FUNC_SDC, CHECK_SHIFT_SDC).
  set sdc_func $flow_root/constraints/vma_$mode.sdc
  set override CHECK_[string toupper $mode]_SDC
  if {[info exists ::env($override)]} {
    set sdc_func [file normalize $::env($override)]
  }
  load_database [latest_database clock_tree] [list $corner]
  puts "constraints $sdc_func"

  # Insertion and skew, functional mode. Every sink is a flop clock pin or
  # an SRAM clock pin. Clock gates are no sinks. The arrival is the late
  # one, under the SDC's derates.
  if {$mode eq "func"} {
    foreach clock {core_clk apb_pclk} {
      set arrivals {}
      set sram_pins 0
      foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_name} {
          incr sram_pins
        }
        lappend arrivals [list [get_property $pin arrival_max_rise] $name]
      }
      set arrivals [lsort -real -index 0 $arrivals]
      lassign [lindex $arrivals 0] earliest early_pin
      lassign [lindex $arrivals end] latest late_pin
      puts [format "DETAIL %s %s: %d sinks (%d SRAM clock pins), earliest %.3f ns at %s, latest %.3f ns at %s" \
        $clock $corner [llength $arrivals] $sram_pins $earliest $early_pin $latest $late_pin]
      puts "RESULT $clock [llength $arrivals] $sram_pins $earliest $latest"
    }
  }

  # Slew at every tree pin, rising and falling, late
  set worst      -1.0
  set worst_pin  ""
  set over_limit 0
  set unreadable {}
  set pins [tree_pins]
  dict for {name pin} $pins {
    if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
      lappend unreadable $name
      continue
    }
    set slew {}
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {![string is double -strict $value]} {
        set slew {}
        break
      }
      lappend slew $value
    }
    if {[llength $slew] != 2} {
      lappend unreadable $name
      continue
    }
    set slew [expr {1000.0 * max([lindex $slew 0], [lindex $slew 1])}]
    if {$slew > $slew_limit($corner)} {
      incr over_limit
    }
    if {$slew > $worst} {
      set worst     $slew
      set worst_pin $name
    }
  }
  foreach name [lrange $unreadable 0 9] {
    puts "DETAIL $corner $mode: no clock or slew at $name"
  }
  set cell [expr {$worst_pin eq "" ? "-" : [get_property [get_cells -of_objects [dict get $pins $worst_pin]] ref_name]}]
  puts [format "DETAIL clock slew %s %s: %d pins, %d over the limit, %d unreadable, worst %.1f ps at %s (%s)" \
    $corner $mode [dict size $pins] $over_limit [llength $unreadable] $worst $worst_pin $cell]
  puts [format "RESULT slew %d %d %d %.1f" [dict size $pins] $over_limit [llength $unreadable] $worst]

  # Named clock pins (CHECK_CLOCK_PINS), such as a sink that a metal fix
  # moved: arrival, slew and the hold slack at the register's data input
  if {[info exists ::env(CHECK_CLOCK_PINS)]} {
    foreach name $::env(CHECK_CLOCK_PINS) {
      set pin  [get_pins -quiet $name]
      set data [get_pins -quiet [file dirname $name]/D]
      if {[llength $pin] != 1 || [llength $data] != 1} {
        puts "DETAIL $corner $mode: no clock pin $name or no data input beside it"
        continue
      }
      set slew [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set hold ""
      foreach path [find_timing_paths -to $data -path_delay min] {
        set value [get_property $path slack]
        if {$hold eq "" || $value < $hold} {
          set hold $value
        }
      }
      if {$hold eq ""} {
        puts "DETAIL $corner $mode: no timed path to [get_full_name $data]"
        continue
      }
      puts [format "DETAIL clock pin %s %s %s: arrival %.3f ns, slew %.1f ps, hold slack at D %.3f ns" \
        $name $corner $mode [get_property $pin arrival_max_rise] $slew $hold]
      puts [format "RESULT pin:%s %.3f %.1f %.3f" $name [get_property $pin arrival_max_rise] $slew $hold]
    }
  }
  exit 0
}

# =============================================================================
# All corners and modes
# =============================================================================

# One session for each corner and mode, so that the arrivals and slews of
# each are exact. Figures come back as RESULT lines and notes as DETAIL lines.
set database [latest_database clock_tree]
set ::env(CHECK_DB) $database
set results {}
file mkdir build/checks
foreach corner $corners {
  foreach mode $modes {
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_MODE)   $mode
    set log build/checks/check_clock_tree_${corner}_$mode.log
    set failed [catch {exec openroad -exit -no_init -threads 3 -log $log [info script] > /dev/null 2>@ stderr} message]
    if {$failed} {
      check_abort clock_tree "the $corner $mode session failed ($message), see $log"
    }
    set handle [open $log]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
      if {[regexp {^DETAIL (.*)$} $line -> text]} {
        puts $text
      }
      if {[regexp {^RESULT (.*)$} $line -> values]} {
        dict set results $corner $mode [lindex $values 0] [lrange $values 1 end]
      }
    }
    if {![dict exists $results $corner $mode slew] || ($mode eq "func" && ![dict exists $results $corner $mode core_clk])} {
      check_abort clock_tree "the $corner $mode session gave no result, see $log"
    }
  }
}
unset ::env(CHECK_CORNER) ::env(CHECK_MODE)

# Two clock pins on each SRAM must be among the core_clk sinks.
set srams 0
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    incr srams
  }
}

foreach corner $corners {
  lassign [dict get $results $corner func core_clk] sinks sram_pins earliest latest
  if {$srams == 0 || $sram_pins != 2 * $srams} {
    check_line core_clk_sram_sinks_$corner $sram_pins [expr {2 * $srams}] FAIL
  }
  set skew [expr {$latest - $earliest}]
  check_line core_clk_insertion_${corner}_ns [format %.3f $latest] $insertion_limit \
    [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  check_line core_clk_skew_${corner}_ns [format %.3f $skew] $skew_limit \
    [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]

  lassign [dict get $results $corner func apb_pclk] sinks sram_pins earliest latest
  puts [format "REPORT apb_pclk_insertion_%s_ns %.3f" $corner $latest]
  puts [format "REPORT apb_pclk_skew_%s_ns %.3f" $corner [expr {$latest - $earliest}]]

  foreach mode $modes {
    lassign [dict get $results $corner $mode slew] pins over_limit unreadable worst
    if {$unreadable > 0} {
      check_line clock_slew_unreadable_${corner}_$mode $unreadable 0 FAIL
    }
    set verdict [expr {$pins > 0 && $over_limit == 0 && $unreadable == 0 ? "PASS" : "FAIL"}]
    check_line clock_slew_${corner}_${mode}_ps $worst $slew_limit($corner) $verdict

    if {[info exists ::env(CHECK_CLOCK_PINS)]} {
      foreach name $::env(CHECK_CLOCK_PINS) {
        if {![dict exists $results $corner $mode pin:$name]} {
          check_line clock_pin_missing_${corner}_$mode 1 0 FAIL
          continue
        }
        lassign [dict get $results $corner $mode pin:$name] arrival slew hold
        puts [format "REPORT clock_pin %s %s %s arrival %.3f ns slew %.1f ps" $name $corner $mode $arrival $slew]
        check_line clock_pin_hold_${corner}_${mode}_ns [format %.3f $hold] 0.0 [expr {$hold >= 0 ? "PASS" : "FAIL"}]
      }
    }
  }
}
check_exit
