# Clock latency declared in a Liberty view against the extracted tile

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

# Extracted latency
# The view holds the latency without on-chip variation, which the top's own
# derates then add, so the derates are taken off here. The flow SDC gives the
# clock port no driver, as in the session that wrote the view, so the port's
# slew is zero in both.
unset_timing_derate
set early {}
set late {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
if {[llength $late] == 0} {
  puts "FAIL  no register clock pins found at $corner"
  exit 1
}
set measured [dict create min [tcl::mathfunc::min {*}$early] max [tcl::mathfunc::max {*}$late]]

# Declared latency
# The rising clock's min_clock_tree_path and max_clock_tree_path tables are
# read at zero input slew, the first index of their template.
set file [open $::env(CHECK_VIEW)]
set text [read $file]
close $file
set failures 0
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)[^"]*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> template values]} {
    puts "FAIL  $corner: $::env(CHECK_VIEW) declares no ${kind}_clock_tree_path"
    incr failures
    continue
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)[^"]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index] || [lindex [split $index ,] 0] != 0} {
    puts "FAIL  $corner: template $template of ${kind}_clock_tree_path does not start at zero slew"
    incr failures
    continue
  }
  set declared [lindex [split $values ,] 0]
  set difference [expr {$declared - [dict get $measured $kind]}]
  set verdict [expr {abs($difference) <= $::env(CHECK_TOLERANCE_PS) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s  %-8s %s latency declared %6.1f ps, extracted %6.1f ps, difference %+5.1f ps (at most %s)" \
    $verdict $corner $kind $declared [dict get $measured $kind] $difference $::env(CHECK_TOLERANCE_PS)]
}
exit [expr {$failures > 0}]
