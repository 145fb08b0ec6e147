# Tile clock insertion and skew at one corner, on the extracted layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corner $::env(CHECK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# Register clock pins
# Insertion is the latest arrival of a rising edge at a flop, derated late as
# the SDC says. Skew is the spread of those late arrivals, so that the
# early and late derates do not count as skew.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  puts "FAIL  no register clock pins found at $corner"
  exit 1
}
set insertion [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]

set failures 0
foreach {name value limit} [list insertion $insertion $::env(CHECK_MAX_INSERTION_PS) \
    skew $skew $::env(CHECK_MAX_SKEW_PS)] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s  %-8s clock %-9s %6.1f ps, at most %s ps (%d registers)" \
    $verdict $corner $name $value $limit [llength $arrivals]]
}
exit [expr {$failures > 0}]
