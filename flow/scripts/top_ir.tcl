# Static IR drop of the placed top at TT, fed at the bumps

foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 have no resistance in the platform's tables, and the analysis
# stops without one. These are the sign-off values, 0.4 ohm a square at
# their minimum width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set units [$block getDefUnits]
set supply $::env(TOP_IR_SUPPLY)
set report $::env(TOP_IR_REPORT)

# Power
# The tiles have timing views only, so each is given its estimate as a
# whole. The top's own cells toggle at one activity for every net.
set_power_activity -global -activity $::env(TOP_IR_ACTIVITY)
set_power_activity -input -activity $::env(TOP_IR_ACTIVITY)
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(TOP_IR_TILE_POWER)
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Sources
# One square source of the bump's size at the centre of each supply pin.
set size $::env(TOP_BUMP_SIZE)
foreach net_name {VDD VSS} {
  set file [open $::env(OBJECTS_DIR)/bumps_$net_name.vsrc w]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    set box [$bpin getBBox]
    puts $file [format "%.3f, %.3f, %.1f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $size [expr {$net_name eq "VDD" ? $supply : 0}]]
  }
  close $file
}

# Drop
# The worst pin is read back from each net's voltage file, for the tiles
# and for the top's own cells apart.
set out [open $report w]
puts $out [format "Static IR drop at %.2f V, tiles at %.1f mW each, activity %.2f" $supply \
  [expr {1000 * $::env(TOP_IR_TILE_POWER)}] $::env(TOP_IR_ACTIVITY)]
puts $out [format "%-4s %-6s %9s %8s  %s" net cells drop_mV drop_pct "worst instance"]
set largest 0.0
foreach net_name {VDD VSS} {
  set voltages $::env(OBJECTS_DIR)/ir_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $::env(OBJECTS_DIR)/bumps_$net_name.vsrc -voltage_file $voltages
  set worst(tiles) {0 {}}
  set worst(top) {0 {}}
  set file [open $voltages r]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst_name pin layer x y volts
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    set inst [$block findInst [string trim $inst_name]]
    set kind [expr {$inst ne "NULL" && [$inst isBlock] ? "tiles" : "top"}]
    if {$drop > [lindex $worst($kind) 0]} {
      set worst($kind) [list $drop [string trim $inst_name]]
    }
  }
  close $file
  foreach kind {tiles top} {
    lassign $worst($kind) drop inst_name
    set percent [expr {100 * $drop / $supply}]
    set largest [expr {max($largest, $percent)}]
    puts $out [format "%-4s %-6s %9.2f %7.2f%%  %s" $net_name $kind [expr {1000 * $drop}] $percent $inst_name]
  }
}
puts $out [format "Largest drop %.2f%% against %.1f%%: %s" $largest $::env(TOP_IR_LIMIT) \
  [expr {$largest <= $::env(TOP_IR_LIMIT) ? "PASS" : "FAIL"}]]
close $out
