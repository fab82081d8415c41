# -----------------------------------------------------------------------------
# insert_delay.tcl : damaged database with delay cells ahead of a pin
# -----------------------------------------------------------------------------

# DAMAGE_SOURCE   database to copy, by default the latest stage's
# DAMAGE_OUTPUT   damaged database
# DAMAGE_PIN      pin that gets the chain, by regular expression on the full
#                 name (the first match in sorted order), or port:NAME
# DAMAGE_CELLS    number of delay cells in series

source scripts/check_common.tcl

if {[info exists ::env(DAMAGE_SOURCE)]} {
  set source $::env(DAMAGE_SOURCE)
} else {
  set source [latest_database insert_delay]
}
set output  $::env(DAMAGE_OUTPUT)
set pattern $::env(DAMAGE_PIN)
set cells   $::env(DAMAGE_CELLS)

read_libraries {slow}
read_db $source

# A pattern port:NAME stands for the input of the cell that drives that
# output port.
set target ""
if {[regexp {^port:(.*)$} $pattern -> port_name]} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set target [$driver getName]/[[$input getMTerm] getName]
        }
      }
    }
  }
} else {
  set names {}
  foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[regexp -- $pattern $name]} {
      lappend names $name
    }
  }
  set target [lindex [lsort $names] 0]
}
if {$target eq ""} {
  puts "insert_delay: no pin matches $pattern"
  exit 1
}
set load [get_pins $target]

# Each cell is placed on the load, so that its wire adds nothing and the
# change in delay is the cells' own.
for {set index 0} {$index < $cells} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $load \
    -buffer_name damage_delay_$index -net_name damage_delay_net_$index
}
puts "insert_delay: $cells cells of sg13g2_dlygate4sd3_1 ahead of $target"

write_db $output
