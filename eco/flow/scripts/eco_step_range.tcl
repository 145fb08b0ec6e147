# Release 1.1 ECO: STEP exponents below 3 are refused
#
# The parser decodes the opcode from header_q[14:12]. We gate bit 12 as the
# decoder sees it, so that a STEP whose exponent is 0, 1 or 2 reads as
# opcode 0, which is illegal: illegal_q sets and nothing else happens. The
# register header_q[12] itself, its hold path and the scan chain keep the
# flop's own output. Three gates, all combinational, so no chain changes:
#
#   exponent_low   = AOI211  ~((a1 & a0) | a2 | a3)          (s < 3)
#   opcode_bit_n   = AO31    (nh13 & nh14 & exponent_low) | nh12
#   opcode_bit     = INV     opcode_bit_n
#
# where nX is a flop's QN and aX the output of the inverter already on it.
# The gates are SLVT, because the decoder's path to freeze_q had only
# 160 ps to spare at SS before the ECO.

source [file join [file dirname [info script]] flow_procs.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_start.odb 7_start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_start.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# Registers and their outputs
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    # Bus brackets are escaped in the database's names
    set inst_name [string map {\\ ""} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name has no QN net"
  }
  return $net
}

# The output of the one inverter on a register's QN
proc true_output {name} {
  foreach iterm [input_loads [inverted_output $name]] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "ECO: no inverter on QN of $name"
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers whose next state the pin can reach through logic
proc cone_registers {iterm} {
  set registers {}
  set seen [dict create]
  set queue [list [$iterm getInst]]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[is_sequential $inst]} {
      lappend registers [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [input_loads [$output getNet]] {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return $registers
}

set header_12 [register u_parser.header_q\[12\]]
set nh12 [inverted_output u_parser.header_q\[12\]]
set nh13 [inverted_output u_parser.header_q\[13\]]
set nh14 [inverted_output u_parser.header_q\[14\]]
set a0 [true_output u_parser.argument_q\[0\]]
set a1 [true_output u_parser.argument_q\[1\]]
set a2 [true_output u_parser.argument_q\[2\]]
set a3 [true_output u_parser.argument_q\[3\]]

# Decoder pins of header_q[12]
# Loads of QN move to the gated net, and loads behind an inverter on QN to
# its inverse. Scan inputs and the pins whose cone reaches header_q[12]
# itself stay. A pin that reaches header_q[12] and the decoder alike could
# not be split, so the ECO stops there.
proc decoder_pin {iterm header} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 0
  }
  set registers [cone_registers $iterm]
  if {[lsearch -exact $registers [$header getName]] < 0} {
    return 1
  }
  if {[llength $registers] > 1} {
    error "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] feeds header_q\[12\] and the decoder"
  }
  return 0
}

set low_loads {}
set high_loads {}
foreach iterm [input_loads $nh12] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match INV* $master]} {
    foreach load [input_loads [[$inst findITerm Y] getNet]] {
      if {[decoder_pin $load $header_12]} {
        lappend high_loads $load
      }
    }
  } elseif {[decoder_pin $iterm $header_12]} {
    lappend low_loads $iterm
  }
}
puts "ECO: [llength $low_loads] decoder pins on QN of header_q\[12\], [llength $high_loads] behind its inverter"
if {[llength $low_loads] + [llength $high_loads] == 0} {
  error "ECO: no decoder pin found on header_q\[12\]"
}

# Middle of the pins at the other ends of a gate's nets
# Inputs count their driver, and the output its placed loads.
proc gate_centre {gate} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set ends {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $gate || [[$other getInst] getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend ends $other
      }
    }
    foreach other $ends {
      lassign [$other getAvgXY] found pin_x pin_y
      if {$found} {
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
      }
    }
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Paths through the decoder before the ECO
report_checks -through [get_nets [$nh12 getName]] -path_delay max -corner slow -group_path_count 3
report_checks -through [get_nets [$nh12 getName]] -path_delay min -corner fast -group_path_count 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Gates
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc new_gate {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set exponent_low [odb::dbNet_create $block u_parser.eco_exponent_low]
set opcode_bit_n [odb::dbNet_create $block u_parser.eco_opcode_bit_n]
set opcode_bit [odb::dbNet_create $block u_parser.eco_opcode_bit]

set gates [list \
  [new_gate u_parser.eco_exponent_low_gate AOI211x1_ASAP7_75t_SL \
    [list A1 $a1 A2 $a0 B $a2 C $a3 Y $exponent_low]] \
  [new_gate u_parser.eco_opcode_bit_n_gate AO31x2_ASAP7_75t_SL \
    [list A1 $nh13 A2 $nh14 A3 $exponent_low B $nh12 Y $opcode_bit_n]] \
  [new_gate u_parser.eco_opcode_bit_gate INVx1_ASAP7_75t_SL \
    [list A $opcode_bit_n Y $opcode_bit]]]

foreach iterm $low_loads {
  $iterm disconnect
  $iterm connect $opcode_bit_n
}
foreach iterm $high_loads {
  $iterm disconnect
  $iterm connect $opcode_bit
}

# Sites
# Each gate takes the nearest run of fill cells in one row that is wide
# enough, from the middle of the pins it connects. The fill of that run
# is removed and the gap beside the gate is filled again below.
proc is_fill {inst} {
  return [expr {[$inst getSourceType] eq "DIST" && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]}]
}

# Runs of abutting fill cells in the rows within 10 um of y, by row
proc fill_runs {y} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {abs([$box yMin] - $y) <= $reach} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set runs {}
  dict for {row_y cells} $rows {
    set run {}
    set run_end ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_min x_max inst
      if {[is_fill $inst] && $run_end ne "" && $x_min == $run_end} {
        lappend run $inst
      } else {
        if {[llength $run] > 0} {
          lappend runs [list $row_y $run]
        }
        set run [expr {[is_fill $inst] ? [list $inst] : {}}]
      }
      set run_end [expr {[is_fill $inst] ? $x_max : ""}]
    }
    if {[llength $run] > 0} {
      lappend runs [list $row_y $run]
    }
  }
  return $runs
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "ECO: no row at y = $y"
}

set removed_fill {}
foreach gate $gates {
  set centre [gate_centre $gate]
  set width [[$gate getMaster] getWidth]

  set best {}
  foreach entry [fill_runs [lindex $centre 1]] {
    lassign $entry row_y run
    set first [[lindex $run 0] getBBox]
    set last [[lindex $run end] getBBox]
    if {[$last xMax] - [$first xMin] < $width} {
      continue
    }
    # Nearest start inside the run, on the site grid
    set site [[[row_at $row_y] getSite] getWidth]
    set x [expr {min(max([lindex $centre 0] - $width / 2, [$first xMin]), [$last xMax] - $width)}]
    set x [expr {[$first xMin] + (($x - [$first xMin]) / $site) * $site}]
    set cost [distance [list [expr {$x + $width / 2}] $row_y] $centre]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [row_at $row_y] $run $x]
    }
  }
  if {$best eq ""} {
    error "ECO: no fill run wide enough for [$gate getName] near $centre"
  }
  lassign $best cost row run x
  foreach fill $run {
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] > $x && [$fill_box xMin] < $x + $width} {
      lappend removed_fill [list [$fill getName] [[$fill getMaster] getName]]
      odb::dbInst_destroy $fill
    }
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x [[$row getBBox] yMin]
  $gate setPlacementStatus PLACED
  puts [format "ECO: %s (%s) placed at (%.3f, %.3f), %.1f um from the middle of its pins" \
    [$gate getName] [[$gate getMaster] getName] [expr {double($x) / $microns}] \
    [expr {double([[$row getBBox] yMin]) / $microns}] [expr {double($cost) / $microns}]]
}
puts "ECO: fill removed: [llength $removed_fill] cells"
foreach fill $removed_fill {
  puts "  [lindex $fill 0] [lindex $fill 1]"
}

# Routing
# Every net whose pins changed loses its wires and is routed again. The
# router leaves the rest of the routed top as it is.
set touched [list $nh12 $nh13 $nh14 $a0 $a1 $a2 $a3 $exponent_low $opcode_bit_n $opcode_bit]
foreach iterm [input_loads $nh12] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    lappend touched [[$inst findITerm Y] getNet]
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_step_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_step_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_step_eco.spef
}

# Paths through the new gates
report_checks -through [get_nets [$opcode_bit_n getName]] -path_delay max -corner slow -group_path_count 3
report_checks -through [get_nets [$opcode_bit_n getName]] -path_delay min -corner fast -group_path_count 3
report_checks -through [get_nets [$exponent_low getName]] -path_delay max -corner slow
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
