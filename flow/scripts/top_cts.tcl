# Timing repair once the top's clock tree stands

source [file join [file dirname [info script]] flow_procs.tcl]
cts_read_sdc $::env(TOP_FLOW_SDC)
cts_report
report_clock_latency -digits 1 -include_internal_latency

# Port buffers
# Sign-off wants a buffer at every port that switches. Setup repair removed
# the one in front of the mgmt_rst_n synchronizer, so the buffers next to
# the ports are held for the repair.
set port_buffers {}
foreach port [get_ports *] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_buffer]} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers

# Clock buffers and registers
# With the port buffers held, the repair moved the tiles' leaf clock
# buffers up to 123 um from their pins, so the tree is fixed in place too.
# It also moved registers of the parser's configuration pipeline 75 um
# away from their leaf buffer, and the long leaf wire broke the 60 ps slew
# limit at TT, so the registers stay where the tree found them.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    lappend held_cells $inst
    $inst setPlacementStatus FIRM
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend held_cells $inst
      $inst setPlacementStatus FIRM
      break
    }
  }
}

cts_repair
unset_dont_touch $port_buffers
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

cts_legalize
