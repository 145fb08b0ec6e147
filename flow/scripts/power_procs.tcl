# Power recovery on a timed database

# Threshold voltage by slack
# Every cell off the clock network that has a slower twin of the same
# footprint is tried at RVT, then SLVT cells that cannot take RVT at LVT.
# Cells go over in batches, from the most slack down, and after each batch
# the twins are undone on every path that ends under the margin, or under
# its slack before the swap where that is less. The twins share footprint
# and pins, so nothing moves and no wire changes. Slower data paths cannot
# lose hold, but a flop's own hold check can, so hold is held the same way.
proc power_clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  return $cells
}

proc power_output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Endpoints under the margin and their slack, before a swap
proc power_floors {path_delay margin} {
  set floors [dict create]
  foreach path [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    dict set floors [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $floors
}

# Twins undone on every path that ends under the margin and under its own
# slack before the swap
proc power_undo_paths {path_delay margin floors swapped_name} {
  upvar 1 $swapped_name swapped
  set undone 0
  foreach path [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $floors $endpoint] && [get_property $path slack] >= [dict get $floors $endpoint] - 0.05} {
      continue
    }
    foreach point [get_property $path points] {
      set name [string map {\\ ""} [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {![dict exists $swapped $name]} continue
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
      incr undone
    }
  }
  return $undone
}

proc power_swap_vt {setup_margin hold_margin} {
  set db [ord::get_db]
  set setup_floors [power_floors max $setup_margin]
  set hold_floors [power_floors min $hold_margin]
  puts [format "Power recovery: setup kept at %.1f ps and hold at %.1f ps, or at the slack before the swap of the %d and %d endpoints under that" \
    $setup_margin $hold_margin [dict size $setup_floors] [dict size $hold_floors]]
  set clock_cells [power_clock_cells]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} continue
    if {[regexp {^(FILL|DECAP|TAP)} $base] || [dict exists $clock_cells [$inst getName]]} continue
    set twins {}
    foreach to [expr {$vt eq "SL" ? {R L} : {R}}] {
      set twin [$db findMaster ${base}_ASAP7_75t_$to]
      if {$twin ne "NULL"} { lappend twins $twin }
    }
    if {[llength $twins]} { lappend candidates [list $inst $master $twins] }
  }
  puts "Power recovery: [llength $candidates] cells may take a slower twin"

  set swapped [dict create]
  foreach step {0 1} {
    foreach threshold {300 200 150 100 70 50 35 25} {
      set batch 0
      foreach candidate $candidates {
        lassign $candidate inst master twins
        set name [string map {\\ ""} [$inst getName]]
        set twin [lindex $twins $step]
        if {$twin eq "" || [[$inst getMaster] getName] ne $master} continue
        if {[power_output_slack $inst] <= $threshold} continue
        $inst swapMaster $twin
        dict set swapped $name [list $inst [$db findMaster $master]]
        incr batch
      }
      set undone 0
      while {[set count [power_undo_paths max $setup_margin $setup_floors swapped]] > 0} {
        incr undone $count
      }
      while {[set count [power_undo_paths min $hold_margin $hold_floors swapped]] > 0} {
        incr undone $count
      }
      puts [format "Power recovery: step %d over %s ps, %d swapped, %d undone, %d kept, setup %.1f ps, hold %.1f ps" \
        $step $threshold $batch $undone [dict size $swapped] [sta::worst_slack -max] [sta::worst_slack -min]]
    }
  }
  return [dict size $swapped]
}

# Faster twin of the same footprint, one step at a time (RVT to LVT to SLVT)
proc power_faster_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} { return "" }
  if {[regexp {^(FILL|DECAP|TAP)} $base]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Setup repair by threshold voltage
# The cells of every path that ends under the margin take their faster twin,
# a step at a time, until no such path has a cell left to speed up. Twins
# share footprint and pins, so nothing moves and no wire changes.
proc power_repair_setup {setup_margin} {
  set clock_cells [power_clock_cells]
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < 20} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $setup_margin] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [dict exists $clock_cells [$inst getName]]} {
          continue
        }
        set twin [power_faster_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
          $inst swapMaster $twin
          incr count
        }
      }
    }
    if {!$count} {
      break
    }
    incr swapped $count
  }
  puts [format "Setup repair: %d cells took a faster twin, setup %.1f ps, hold %.1f ps" \
    $swapped [sta::worst_slack -max] [sta::worst_slack -min]]
}
