# Routed utilization and SLVT share, from the final DEFs of a level and of the parts it holds

set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set parts [expr {[info exists ::env(CHECK_PART_DEFS)] ? $::env(CHECK_PART_DEFS) : {}}]

set failures 0
proc report {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
}

# Each DEF is read into a database of its own, so that a level and the
# parts it holds can be counted in one run.
proc read_design {lefs def} {
  set db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL  $def could not be read"
    exit 1
  }
  return [$chip getBlock]
}

# Cells
# Fill and decap cells have no signal pins and count for neither figure.
# Taps count for the area, as the floorplan sized the core with them, but
# are no logic cells. Hardened parts (the tiles in the top) are counted
# from their own DEFs.
proc count_cells {block} {
  set area 0.0
  set cells 0
  set slvt 0
  set parts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr parts [$master getName]
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    set tap [expr {[$master getType] eq "CORE_WELLTAP"}]
    if {!$signal && !$tap} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {$tap} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [dict create area $area cells $cells slvt $slvt parts $parts]
}

set block [read_design $lefs $::env(CHECK_DEF)]
set level [$block getName]
set counts [count_cells $block]
if {[dict get $counts cells] == 0} {
  puts "FAIL  no cells found in $::env(CHECK_DEF)"
  exit 1
}

set check $::env(CHECK_WHAT)
if {"utilization" in $check} {
  set core [$block getCoreArea]
  set low $::env(CHECK_MIN_UTILIZATION_PCT)
  set high $::env(CHECK_MAX_UTILIZATION_PCT)
  set utilization [expr {100 * [dict get $counts area] / (double([$core dx]) * [$core dy])}]
  report [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%s utilization %.1f%% of the core (cells and taps), band %s to %s%%" $level $utilization $low $high]
}

if {"slvt" in $check} {
  set limit $::env(CHECK_MAX_SLVT_PCT)
  puts "Cells with signal pins are counted, so fill, decap and tap cells are left out. SLVT cells are the *_SL masters."

  # Every hardened part in the level needs its own DEF, whose cells then
  # count once for each instance.
  set part_counts [dict create]
  foreach def $parts {
    set part [read_design $lefs $def]
    dict set part_counts [$part getName] [count_cells $part]
  }
  set missing {}
  foreach name [dict keys [dict get $counts parts]] {
    if {![dict exists $part_counts $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    report 0 "$level holds [join $missing {, }] with no DEF given, so its share cannot be counted"
    exit 1
  }

  set levels [dict merge $part_counts [dict create $level $counts]]
  dict for {name level_counts} $levels {
    set cells [dict get $level_counts cells]
    set slvt [dict get $level_counts slvt]
    set share [expr {100.0 * $slvt / $cells}]
    report [expr {$share <= $limit}] \
      [format "%s SLVT share %.1f%% (%d of %d cells), at most %s%%" $name $share $slvt $cells $limit]
  }

  # Whole block, the level's own cells with every instance of each part
  if {[dict size $part_counts] > 0} {
    set cells [dict get $counts cells]
    set slvt [dict get $counts slvt]
    set slvt_terms {}
    set cell_terms {}
    dict for {name copies} [dict get $counts parts] {
      set part_cells [dict get $part_counts $name cells]
      set part_slvt [dict get $part_counts $name slvt]
      incr cells [expr {$copies * $part_cells}]
      incr slvt [expr {$copies * $part_slvt}]
      lappend slvt_terms "$copies x $part_slvt"
      lappend cell_terms "$copies x $part_cells"
    }
    lappend slvt_terms [dict get $counts slvt]
    lappend cell_terms [dict get $counts cells]
    set share [expr {100.0 * $slvt / $cells}]
    report [expr {$share <= $limit}] \
      [format "block SLVT share %.1f%% (%s of %s = %d of %d cells), at most %s%%" $share \
        [join $slvt_terms " + "] [join $cell_terms " + "] $slvt $cells $limit]
  }
}
exit [expr {$failures > 0}]
