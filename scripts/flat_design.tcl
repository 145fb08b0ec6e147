# The top at one corner, with the tiles as their timing view or flat

# Verdicts go to the log and to the report that make prints.
set report [open $::env(CHECK_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

foreach name {CHECK_VIEW CHECK_LIBS CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    say "FAIL  $name is not set"
    exit 1
  }
}
set view $::env(CHECK_VIEW)
set inputs [concat $::env(CHECK_LIBS) $::env(CHECK_TOP_NETLIST) $::env(CHECK_TOP_SPEF) $::env(CHECK_SDC)]
if {$view eq "model"} {
  lappend inputs $::env(CHECK_TILE_LIB)
} else {
  lappend inputs $::env(CHECK_TILE_NETLIST) $::env(CHECK_TILE_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    say "FAIL  $file is missing"
    exit 1
  }
}

set_thread_count $::env(CHECK_THREADS)

# Libraries and netlists
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$view eq "model"} {
  read_liberty $::env(CHECK_TILE_LIB)
} else {
  read_verilog $::env(CHECK_TILE_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design fxc_top

set tiles [get_cells -filter "ref_name == fxc_tile" *]
if {[llength $tiles] != 12} {
  say "FAIL  [llength $tiles] tile instances in $::env(CHECK_TOP_NETLIST), not 12"
  exit 1
}

# Constraints
# The functional SDC sources the flow SDC by its path from the project root,
# where the timer runs. Clocks are propagated, as after the tree.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The tile's file is read once for each copy, under that copy's name.
read_spef $::env(CHECK_TOP_SPEF)
if {$view ne "model"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
  }
}

# Constants at the tile pins
# The top ties some tile inputs (the low residual bits of the column-0
# tiles). Flat timing propagates those constants into the tile and drops
# the paths that they block, which no view written for every context can
# do. With CHECK_UNTIE=1 the tie cells that drive a tile pin are taken off
# their nets in both runs, so that the comparison measures the view alone.
if {[info exists ::env(CHECK_UNTIE)] && $::env(CHECK_UNTIE)} {
  set untied 0
  set untied_pins 0
  foreach cell [get_cells -filter "ref_name =~ TIE*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set tile_pins [lsearch -all -inline -glob [lmap load $loads {get_full_name $load}] u_tile_r*_c*/*]
      if {[llength $tile_pins] == 0} {
        continue
      }
      disconnect_pin [get_full_name $net] $pin
      incr untied
      incr untied_pins [llength $tile_pins]
    }
  }
  if {$untied == 0} {
    say "FAIL  CHECK_UNTIE is set, but no tie cell drives a tile pin"
    exit 1
  }
  say "        $::env(CHECK_CORNER): $untied tie cells taken off $untied_pins tile pins"
}

# Doctored case
# A bad-input target names a script of tests/cases here, which changes the
# timed design before the check measures it.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  if {![file readable $::env(CHECK_CASE)]} {
    say "FAIL  $::env(CHECK_CASE) is missing"
    exit 1
  }
  source $::env(CHECK_CASE)
}
