# Worst setup or hold paths of one level in one mode at one corner

foreach name {CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_DELAY CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC \
    CHECK_PATHS CHECK_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set delay $::env(CHECK_DELAY)
set tile_lib [expr {[info exists ::env(CHECK_TILE_LIB)] ? $::env(CHECK_TILE_LIB) : ""}]
foreach file [concat $::env(CHECK_LIBS) $tile_lib $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

set_thread_count $::env(CHECK_THREADS)

# Libraries and netlist
# The top is timed on the tile's view of the corner, as sign-off times it.
foreach lib [concat $::env(CHECK_LIBS) $tile_lib] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $level

# Parasitics, then constraints
# The SDC is read after the parasitics and with the tree marked as built,
# as in sign-off, so that the port budgets count from the mean clock
# arrival and not from the clock port.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Paths
# Each path group gives its worst five, and the five worst of them all are
# kept. The raw report stays beside the summary.
set raw [file rootname $::env(CHECK_PATHS)].rpt
report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -digits 2 -fields {input_pin} \
  -no_line_splits > $raw

set file [open $raw]
set lines [split [read $file] "\n"]
close $file

set number {-?[0-9]+\.[0-9]+}
set paths {}
set section none
set unparsed {}
foreach line $lines {
  if {[regexp {^Startpoint: (\S+)} $line -> name]} {
    set path [dict create start $name end "" type "" slack "" pins {}]
    set section head
    continue
  }
  switch $section {
    head {
      if {[regexp {^Endpoint: (\S+)} $line -> name]} {
        dict set path end $name
      } elseif {[regexp {^Path Type: (\S+)} $line -> type]} {
        dict set path type $type
      } elseif {[string match ---* $line]} {
        set section data
      }
    }
    data {
      if {[regexp "^\\s*($number)\\s+data arrival time\$" $line]} {
        set section required
      } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(\[\\^v\])\\s+(\\S+) \\((\\S+)\\)\$" $line -> step time edge pin cell]} {
        dict lappend path pins [list $pin $cell $step]
      } elseif {![regexp "^\\s*$number\\s+$number\\s+(\[\\^v\] input external delay|clock \\S+ \\((rise|fall) edge\\)|clock network delay \\(propagated\\)|clock source latency)\$" $line]} {
        lappend unparsed $line
      }
    }
    required {
      if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)" $line -> slack]} {
        dict set path slack $slack
        lappend paths $path
        set section none
      }
    }
  }
}
if {$section ne "none"} {
  lappend unparsed "the last path has no slack line"
}

# Checks on what was read
set failures 0
foreach line [lrange $unparsed 0 9] {
  puts "FAIL  unparsed line in $raw: [string trim $line]"
  incr failures
}
if {[llength $paths] == 0} {
  puts "FAIL  no paths in $raw"
  incr failures
}
foreach path $paths {
  if {[dict get $path end] eq "" || [dict get $path type] ne $delay || [llength [dict get $path pins]] < 2} {
    puts "FAIL  path from [dict get $path start] in $raw lacks its endpoint, type or pins"
    incr failures
  }
}
if {$failures} {
  exit 1
}

# Arcs, depth and largest contributors
# A step between two pins of one instance is a cell arc, any other step a
# net arc. The depth counts the cell arcs after the launching arc.
proc owner {pin cell} {
  if {$cell in {in out}} {
    return ""
  }
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

set kind [expr {$delay eq "max" ? "setup" : "hold"}]
set summary [open $::env(CHECK_PATHS) w]
puts $summary "$level $::env(CHECK_MODE), the [expr {min(5, [llength $paths])}] worst $kind paths at $::env(CHECK_CORNER)"
puts $summary "Slack and delays in ps, depth in cell arcs after the launch, clocks propagated."
set rank 0
set ranked [lsort -real -index 0 [lmap path $paths {list [dict get $path slack] $path}]]
foreach entry [lrange $ranked 0 4] {
  set path [lindex $entry 1]
  set arcs {}
  set depth 0
  set pins [dict get $path pins]
  for {set index 1} {$index < [llength $pins]} {incr index} {
    lassign [lindex $pins [expr {$index - 1}]] from from_cell
    lassign [lindex $pins $index] to cell step
    set instance [owner $to $cell]
    if {$instance ne "" && $instance eq [owner $from $from_cell]} {
      if {$index > 1} {
        incr depth
      }
      set start [string length $instance/]
      lappend arcs [list $step [format "cell %s %s -> %s (%s)" $instance \
        [string range $from $start end] [string range $to $start end] $cell]]
    } else {
      lappend arcs [list $step "net $from -> $to"]
    }
  }
  puts $summary ""
  puts $summary [format "%2d  slack %8.2f  depth %3d  %s -> %s" [incr rank] [dict get $path slack] $depth \
    [dict get $path start] [dict get $path end]]
  foreach arc [lrange [lsort -real -decreasing -index 0 $arcs] 0 2] {
    puts $summary [format "    %8.2f  %s" {*}$arc]
  }
}
close $summary
exit 0
