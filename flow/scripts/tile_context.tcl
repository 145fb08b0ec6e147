# Tile inputs that the top holds constant
# In some tiles the top ties inputs low (TILE_CONTEXT_TIED), and flat timing
# at the top drops every path that the constants block, while the tile's
# view keeps them for any context. Where an input's worst path runs through
# such logic, the view reads that input late against flat timing. The cells
# on that path that the input's worst path under the constants does not use
# take their faster twin of the same footprint, a step at a time, so nothing
# moves and no wire changes.

proc context_tied_ports {} {
  set ports {}
  foreach bus $::env(TILE_CONTEXT_TIED_BUSES) {
    lassign $::env(TILE_CONTEXT_TIED_BITS) low high
    for {set bit $low} {$bit <= $high} {incr bit} {
      set port [get_ports "$bus\[$bit\]"]
      if {$port eq ""} { error "no port $bus\[$bit\]" }
      lappend ports $port
    }
  }
  return $ports
}

proc context_input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs] {
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    if {$path ne ""} { dict set slacks [get_full_name $port] [get_property $path slack] }
  }
  return $slacks
}

proc context_path_cells {port} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {$cell ne ""} { lappend cells [string map {\\ ""} [get_full_name $cell]] }
  }
  return [lsort -unique $cells]
}

proc context_difference {port tied} {
  set free [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0] slack]
  set_case_analysis 0 $tied
  set held [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0] slack]
  unset_case_analysis $tied
  return [expr {$held - $free}]
}

proc context_speed_up {limit hold_margin} {
  set tied [context_tied_ports]
  set tied_names [lmap port $tied {get_full_name $port}]
  set hold_margin [expr {min($hold_margin, [sta::worst_slack -min])}]
  set block [ord::get_db_block]
  set clock_cells [power_clock_cells]

  # Inputs whose worst path the constants block
  set free [context_input_slacks]
  set_case_analysis 0 $tied
  set held [context_input_slacks]
  unset_case_analysis $tied
  set late {}
  dict for {port slack} $free {
    if {$port in $tied_names || ![dict exists $held $port]} continue
    set difference [expr {[dict get $held $port] - $slack}]
    if {$difference > $limit} { lappend late $port $difference }
  }
  puts "Tied inputs: [llength $tied_names]; inputs read over $limit ps late in the view: [expr {[llength $late] / 2}]"

  set total 0
  foreach {port before} $late {
    set swapped {}
    while {1} {
      set free_cells [context_path_cells $port]
      set_case_analysis 0 $tied
      set held_cells [context_path_cells $port]
      unset_case_analysis $tied
      set step {}
      foreach name $free_cells {
        if {$name in $held_cells || [dict exists $clock_cells $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no instance $name" }
        set master [$inst getMaster]
        set twin [power_faster_twin [$master getName]]
        if {$twin eq ""} continue
        $inst swapMaster $twin
        lappend step [list $inst $master]
      }
      if {![llength $step]} break

      # A faster cell can take hold from a path that ends in the tile
      if {[sta::worst_slack -min] < $hold_margin} {
        foreach item $step {
          lassign $item inst master
          $inst swapMaster $master
        }
        puts "  $port: a step would leave hold under $hold_margin ps, taken back"
        break
      }
      foreach item $step {
        lappend swapped [[lindex $item 0] getName]
      }
      if {[context_difference $port $tied] <= $limit} break
    }
    set after [context_difference $port $tied]
    set names [lsort -unique $swapped]
    puts [format "  %s: %.1f ps late before, %.1f ps after, %d cells faster (%s)" \
      $port $before $after [llength $names] [join [lmap name $names {
        set inst [$block findInst $name]
        expr {$inst eq "NULL" ? $name : "$name [[$inst getMaster] getName]"}
      }] ", "]]
    incr total [llength $names]
  }
  puts [format "Context repair: %d cells faster, setup %.1f ps, hold %.1f ps" \
    $total [sta::worst_slack -max] [sta::worst_slack -min]]
  return $total
}
