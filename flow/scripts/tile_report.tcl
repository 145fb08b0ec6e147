# Placed tile report: area, scan chains, setup at SS, IR drop, congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(TILE_REPORT)
set out [open $report w]
set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]

# Cells
set cell_area 0.0
set tap_area 0.0
set counts [dict create all 0 scan_flops 0 clock_gates 0 buffers 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts all
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}

puts $out "Placed tile"
puts $out [format "  die                %.3f x %.3f um" [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
puts $out [format "  core               %.1f um2" $core_area]
puts $out [format "  cells              %d (%d scan flops, %d clock gates, %d buffers)" [dict get $counts all] [dict get $counts scan_flops] [dict get $counts clock_gates] [dict get $counts buffers]]
puts $out [format "  SLVT share         %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
puts $out [format "  cell area          %.1f um2, taps %.1f um2" $cell_area $tap_area]
puts $out [format "  utilization        %.1f%% (cells and taps over the core)" [expr {100 * ($cell_area + $tap_area) / $core_area}]]

# Scan chains
# Each chain is traced from its scan-out port back to its scan-in port,
# through the buffers and inverters that placement added.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

puts $out "\nScan chains"
set chain 0
while {[set port [$block findBTerm $::env(SCAN_OUT)\[$chain\]]] ne "NULL"} {
  set head [[$block findBTerm $::env(SCAN_IN)\[$chain\]] getNet]
  set net [$port getNet]
  set flops 0
  set repeaters 0
  while {$net ne $head} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 940 "Chain $chain breaks at net [$net getName]."
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {$input ne ""} {
      incr repeaters
      set net [$input getNet]
    } else {
      utl::error FLW 941 "Chain $chain passes through [$inst getName]."
    }
  }
  puts $out [format "  %s\[%d\] to %s\[%d\]: %d flops, %d buffers or inverters" $::env(SCAN_IN) $chain $::env(SCAN_OUT) $chain $flops $repeaters]
  incr chain
}
close $out

# Setup at SS
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $report

# Static IR drop
# An estimate only: every net toggles at 0.5, which is above what random
# samples give, and the supplies enter over the whole M5 stripes, as they do
# when the top straps them.
set_power_activity -global -activity 0.5
report_power -corner slow -digits 4 >> $report
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS

# Congestion
# The report never writes the database, so this global route is a trial.
global_route -allow_congestion -verbose
