# Last repairs on the routed top

source [file join [file dirname [info script]] flow_procs.tcl]
eco_load $::env(TOP_FLOW_SDC)

# Slew and capacitance rows of single pins
# Each row of the limit report becomes a pin and its value as a share of
# the limit, so one target serves slew and capacitance alike.
proc limit_rows {args} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -no_line_splits {*}$args
  }
  set rows {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)$} $line -> pin limit value]
        && $limit > 0} {
      lappend rows [list $pin [expr {$value / $limit}]]
    }
  }
  return $rows
}

proc net_share {net} {
  set worst 0.0
  foreach row [limit_rows -net $net -max_count 1000] {
    set worst [expr {max($worst, [lindex $row 1])}]
  }
  return $worst
}

proc net_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc allowed_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# Smallest larger size that brings the net under the target
# A size that makes setup or hold at the driver worse than it was, or
# negative, is passed over. Cells of the same threshold are tried first.
proc size_up {inst net target} {
  set cell [get_property $inst liberty_cell]
  set old_name [get_name $cell]
  if {[get_property $cell is_macro] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    return ""
  }
  set driver [get_full_name [net_driver $net]]
  set slack_min [expr {min(0.0, [get_property [sta::find_pin $driver] slack_min])}]
  set slack_max [expr {min(0.0, [get_property [sta::find_pin $driver] slack_max])}]

  set candidates {}
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {[get_property $other area] > [get_property $cell area] && [allowed_cell $name]} {
      set other_library [expr {[get_property $other library] ne [get_property $cell library]}]
      lappend candidates [list [get_property $other area] $other_library $name]
    }
  }
  foreach candidate [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
    set name [lindex $candidate 2]
    replace_cell $inst $name
    set pin [sta::find_pin $driver]
    if {[net_share $net] <= $target && [get_property $pin slack_min] >= $slack_min
        && [get_property $pin slack_max] >= $slack_max} {
      return $name
    }
  }
  replace_cell $inst $old_name
  return ""
}

# One buffer at the mean place of the loads over the target
proc buffer_loads {net target} {
  set loads {}
  foreach row [limit_rows -net $net -max_count 1000] {
    set pin [sta::find_pin [lindex $row 0]]
    if {[lindex $row 1] > $target && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
  }
  if {[llength $loads] == 0} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set scale [expr {[llength $loads] * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set location [list [expr {$x / $scale}] [expr {$y / $scale}]]

  set buffers {}
  foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer] && [allowed_cell [get_name $cell]]} {
      lappend buffers [list [get_property $cell area] [get_name $cell]]
    }
  }
  set smallest [lindex [lsort -real -index 0 [lsort -index 1 $buffers]] 0 1]
  return [list [insert_buffer -buffer_cell $smallest -load_pins $loads -location $location] $location]
}

eco_report "Routed top before the ECO"
set misses [eco_misses]

if {[dict get $misses setup] || [dict get $misses hold] || [dict get $misses limits] > 0} {
  # Repairs on the routed database
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set masters [eco_masters]

  if {[dict get $misses setup]} {
    repair_timing -setup -setup_margin 0
  }
  if {[dict get $misses hold]} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }

  # Slew and capacitance
  # Only nets over a limit at some corner are edited. The driver is sized
  # up, or where no size is enough, one buffer goes in by the failing loads.
  # Edits aim 10 % under the limits, because the wires of new nets are only
  # estimated until sign-off extracts them. A net is judged again just
  # before its edit, since an earlier buffer may have taken its loads.
  set limit_target 0.9
  set limit_edits {}
  set limit_seen [dict create]
  for {set round 0} {$round < 3} {incr round} {
    foreach row [limit_rows -violators] {
      set net [get_nets -of_objects [sta::find_pin [lindex $row 0]]]
      set net_name [get_full_name $net]
      set before [net_share $net]
      if {[dict exists $limit_seen $net_name] || $before <= 1.0} {
        continue
      }
      dict set limit_seen $net_name 1
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} {
        lappend limit_edits [list $net_name $before $before "left, clock or dont_touch net"]
        continue
      }

      set driver [net_driver $net]
      if {$driver ne ""} {
        set inst [get_property $driver instance]
        set old_cell [get_name [get_property $inst liberty_cell]]
        set new_cell [size_up $inst $net $limit_target]
        if {$new_cell ne ""} {
          lappend limit_edits [list $net_name $before [net_share $net] \
            "[get_full_name $inst] resized from $old_cell to $new_cell"]
          continue
        }
      }

      lassign [buffer_loads $net $limit_target] buffer location
      if {$buffer eq ""} {
        lappend limit_edits [list $net_name $before $before "left, no load pin to buffer"]
        continue
      }
      set buffer_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      if {[net_share $buffer_net] > $limit_target} {
        size_up $buffer $buffer_net $limit_target
      }
      lappend limit_edits [list $net_name $before [expr {max([net_share $net], [net_share $buffer_net])}] \
        [format "%s (%s) added at (%.1f, %.1f)" [get_full_name $buffer] \
          [get_name [get_property $buffer liberty_cell]] {*}$location]]
    }
  }

  puts "\nNets over a slew or capacitance limit, worst value as a share of the limit"
  foreach edit $limit_edits {
    lassign $edit net_name before after action
    puts [format "  %-40s %4.0f %% -> %4.0f %%  %s" $net_name [expr {100 * $before}] \
      [expr {100 * $after}] $action]
  }
  puts [format "ECO: %d nets edited for slew or capacitance, %d pins still over a limit" \
    [llength $limit_edits] [llength [limit_rows -violators]]]

  eco_legalize $masters
  eco_route

  estimate_parasitics -global_routing
  eco_report "Top after the ECO, wires estimated"
}

eco_write $::env(TOP_ECO_RESULTS)
