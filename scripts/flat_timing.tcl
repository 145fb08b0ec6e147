# Boundary paths of the tiles, timed on the tile's view and flat, at one corner

source [file join [file dirname [info script]] flat_design.tcl]

# Worst slack through each tile pin
# Every boundary path passes a tile pin, and its part inside the tile is
# shared by all paths through that pin, so the worst path through each pin
# stands for all of them. Agreement pin by pin also bounds the difference at
# every top endpoint that such paths reach. In the view an input pin ends
# the path and is timed with -to.
proc worst_slack {pin delay through} {
  set paths [find_timing_paths $through $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set corner $::env(CHECK_CORNER)
set table [open $::env(CHECK_TABLE) w]
set pins 0
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set through [expr {$view eq "model" && $direction eq "input" ? "-to" : "-through"}]
    puts $table [list [get_full_name $pin] $direction \
      [worst_slack $pin max $through] [worst_slack $pin min $through]]
    incr pins
  }
}
close $table

if {$view eq "model"} {
  say "        $corner: the view times $pins tile pins"
  exit 0
}

# Inputs switching together
# Compared with the flat run in which every input switches alone. No view
# can carry the change, so it is judged by whether it turns a met path
# into a miss. Port paths count here from the clock pin, not from the mean
# arrival as in sign-off, so slack alone is not the measure.
if {$view eq "joint"} {
  set alone [dict create]
  set file [open $::env(CHECK_MODEL_TABLE)]
  while {[gets $file line] >= 0} {
    dict set alone [lindex $line 0] [lrange $line 2 3]
  }
  close $file

  set failures 0
  set file [open $::env(CHECK_TABLE)]
  set rows [split [string trim [read $file]] "\n"]
  close $file
  foreach kind {setup hold} column {2 3} {
    set compared 0
    set change 0.0
    set changed_pin "-"
    set broken {}
    foreach line $rows {
      set pin [lindex $line 0]
      set slack [lindex $line $column]
      if {![dict exists $alone $pin]} {
        say "FAIL  $corner $pin is not in the table of inputs switching alone"
        incr failures
        continue
      }
      set other [lindex [dict get $alone $pin] [expr {$column - 2}]]
      if {$slack eq "-" || $other eq "-"} {
        continue
      }
      incr compared
      if {abs($slack - $other) > abs($change)} {
        set change [expr {$slack - $other}]
        set changed_pin $pin
      }
      if {$other >= 0 && $slack < 0} {
        lappend broken $pin
      }
    }
    set verdict [expr {$compared > 0 && [llength $broken] == 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    say [format "%s  %-7s %-5s inputs together: %4d pins, largest change %+6.1f ps at %s, %d met paths missed" \
      $verdict $corner $kind $compared $change $changed_pin [llength $broken]]
    foreach pin [lrange $broken 0 9] {
      say "        $kind missed through $pin"
    }
  }
  exit [expr {$failures > 0}]
}

# Comparison
set limit $::env(CHECK_LIMIT_PS)
set model [dict create]
set file [open $::env(CHECK_MODEL_TABLE)]
while {[gets $file line] >= 0} {
  dict set model [lindex $line 0] [lrange $line 1 end]
}
close $file

set rows {}
set unmatched {}
set flat_pins 0
set file [open $::env(CHECK_TABLE)]
while {[gets $file line] >= 0} {
  lassign $line pin direction setup hold
  incr flat_pins
  if {![dict exists $model $pin]} {
    lappend unmatched "$pin is not in the view's table"
    continue
  }
  lassign [dict get $model $pin] - model_setup model_hold
  foreach kind {setup hold} flat [list $setup $hold] from_model [list $model_setup $model_hold] {
    if {$flat eq "-" && $from_model eq "-"} {
      continue
    }
    if {$flat eq "-" || $from_model eq "-"} {
      lappend unmatched "$kind through $pin is timed [expr {$flat eq "-" ? "on the view only" : "flat only"}]"
      continue
    }
    set difference [expr {$flat - $from_model}]
    lappend rows [list $kind $direction $pin $from_model $flat $difference [expr {abs($difference)}]]
  }
}
close $file
if {$flat_pins != [dict size $model]} {
  lappend unmatched "the view has [dict size $model] tile pins and the flat design $flat_pins"
}

set failures [llength $unmatched]
foreach kind {setup hold} {
  foreach direction {input output} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $kind] $direction]
    if {[llength $group] == 0} {
      say "FAIL  $corner $kind: no timed $direction pins"
      incr failures
      continue
    }
    set group [lsort -real -decreasing -index 6 $group]
    lassign [lindex $group 0] - - pin from_model flat difference
    set misses 0
    foreach row $group {
      if {[lindex $row 6] > $limit} {
        incr misses
      }
    }
    set verdict [expr {$misses ? "FAIL" : "PASS"}]
    incr failures $misses
    say [format "%s  %-7s %-5s %-6s %5d pins, largest difference %+6.1f ps at %s (view %.1f, flat %.1f), %d over %s ps" \
      $verdict $corner $kind $direction [llength $group] $difference $pin $from_model $flat $misses $limit]
  }
}

# Pins over the limit, worst first
set count 0
foreach row [lsort -real -decreasing -index 6 $rows] {
  lassign $row kind direction pin from_model flat difference size
  if {$size <= $limit || [incr count] > 20} {
    break
  }
  say [format "        %-5s %-36s view %8.1f  flat %8.1f  difference %+6.1f ps" $kind $pin $from_model $flat $difference]
}
foreach line [lrange $unmatched 0 19] {
  say "FAIL  $corner $line"
}
exit [expr {$failures > 0}]
