# Routed tile utilization and SLVT share, from the final DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Cells
# Fill and decap cells have no signal pins and count for neither figure.
# Taps count for the area, as the floorplan sized the core with them, but
# are no logic cells.
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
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
  if {[string match *_SL_* [[$master getLib] getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL  no cells found in $::env(CHECK_DEF)"
  exit 1
}

set failures 0
proc report {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
}

set check $::env(CHECK_WHAT)
if {"utilization" in $check} {
  set low $::env(CHECK_MIN_UTILIZATION_PCT)
  set high $::env(CHECK_MAX_UTILIZATION_PCT)
  set utilization [expr {100 * $area / $core_area}]
  report [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% of the core (cells and taps), band %s to %s%%" $utilization $low $high]
}
if {"slvt" in $check} {
  set limit $::env(CHECK_MAX_SLVT_PCT)
  set share [expr {100.0 * $slvt / $cells}]
  report [expr {$share <= $limit}] [format "SLVT share %.1f%% (%d of %d cells), at most %s%%" $share $slvt $cells $limit]
}
exit [expr {$failures > 0}]
