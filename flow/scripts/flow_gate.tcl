# Gate on the placed database before sign-off: constraints, placement, supplies

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_DB)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL  $message"
}

proc microns {value} {
  global units
  return [format %.3f [expr {$value / double($units)}]]
}

# Constraints
# The SDC names files from the project root, so it is read from there.
# Every warning while it is read counts, because the usual one is a port,
# pin or cell that the design does not have.
cd $::env(GATE_ROOT)
set sdc $::env(GATE_SDC)
utl::teeStringBegin
set status [catch {read_sdc $sdc} result]
set messages [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if {$status != 0} {
  fail "reading $sdc stopped: $result"
} elseif {[llength $warnings] > 0} {
  fail "[llength $warnings] warnings while reading $sdc"
} else {
  puts "PASS  $sdc read with no warning"
}

# The timing graph is built first, so that library warnings raised on the
# way are not taken for findings of check_setup.
estimate_parasitics -placement
report_worst_slack -max -digits 1

utl::teeStringBegin
set clean [check_setup -verbose]
set messages [string trim [utl::teeStringEnd]]
if {!$clean || $messages ne ""} {
  foreach line [regexp -all -inline -line {^\S.*$} $messages] {
    fail "check_setup: $line"
  }
  if {$messages eq ""} {
    fail "check_setup found a problem and printed nothing"
  }
} else {
  puts "PASS  every endpoint constrained and clocked, no loop"
}

# Placement
utl::teeStringBegin
set status [catch {check_placement -verbose} result]
set messages [string trim [utl::teeStringEnd]]
if {$status != 0 || $messages ne ""} {
  fail "check_placement: $result"
} else {
  puts "PASS  placement legal"
}

# Macros
# Each one lies inside the die and overlaps no other.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
    incr macro_faults
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) leaves the die"
    incr macro_faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  puts "PASS  [llength $macros] macros, all inside the die and apart"
}

# Supply pins
# Every power pin of every instance must be on a power net, every ground
# pin on a ground net.
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  fail "[llength $loose] of $supply_pins supply pins are not on a supply net of their kind, such as [lrange $loose 0 4]"
} else {
  puts "PASS  $supply_pins supply pins on supply nets"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  utl::teeStringBegin
  set connected [check_power_grid -net [$net getName]]
  set messages [utl::teeStringEnd]
  if {!$connected || [regexp {WARNING|ERROR} $messages]} {
    fail "check_power_grid finds [$net getName] in pieces or with instances left off"
  } else {
    puts "PASS  [$net getName] grid in one piece"
  }
}

if {[llength $failures] > 0} {
  puts "Flow gate: [llength $failures] failures"
  exit 1
}
puts "Flow gate: clean"
