# Setup slack or power of one routed level, from a sign-off run folder

foreach name {POWER_LEVEL POWER_RUN_DIR POWER_OUT POWER_CORNER POWER_PART POWER_LEFS POWER_LIBS POWER_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set level $::env(POWER_LEVEL)
set run $::env(POWER_RUN_DIR)
set out $::env(POWER_OUT)
set corner $::env(POWER_CORNER)
set part $::env(POWER_PART)
set swap [expr {[info exists ::env(POWER_SWAP)] && $::env(POWER_SWAP) ne "" ? $::env(POWER_SWAP) : "none"}]
if {$part ni {timing power}} {
  puts "FAIL  POWER_PART is $part, not timing or power"
  exit 1
}
if {$swap ni {none vt-rvt tree-bufx6f flops-x1}} {
  puts "FAIL  unknown POWER_SWAP $swap"
  exit 1
}

set def $run/layout/final.def
set spef $run/parasitics/$corner.spef
set inputs [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $def $spef]
if {$part eq "timing"} {
  if {![info exists ::env(POWER_SDC)] || $::env(POWER_SDC) eq ""} {
    puts "FAIL  POWER_SDC is not set"
    exit 1
  }
  lappend inputs $::env(POWER_SDC)
} else {
  set activity $run/activity/activity.tcl
  set loads $run/power/ports.sdc
  lappend inputs $activity $loads
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}
file mkdir $out
set_thread_count $::env(POWER_THREADS)
set prefix [expr {$swap eq "none" ? $corner : "${corner}_$swap"}]

# Every table ends with a count line, so that a cut file is refused
proc write_table {path header rows} {
  set file [open $path.new w]
  puts $file $header
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  puts $file "# end [llength $rows] rows"
  close $file
  file rename -force $path.new $path
}

# Layout, libraries and parasitics
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "FAIL  $def holds [$block getName], not $level"
  exit 1
}
read_spef $spef

# Constraints
# The SDC is read after the parasitics with the tree marked as built, so
# that the port budgets count from the register nearest the mean clock
# arrival, as in sign-off. The power part defines no clock: every pin takes
# its activity from the workload's file, the clock tree's too.
if {$part eq "timing"} {
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
}

# Cell swaps
# Each swap keeps the cell's function and placement, and the nets keep the
# extracted parasitics. Only the pin loads of the new cells change, so the
# result estimates the swap before any repair.
proc clock_cell {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set swapped 0
if {$swap ne "none"} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} {
      continue
    }
    set clock [clock_cell $inst]
    set target ""
    switch $swap {
      vt-rvt {
        if {!$clock && $vt ne "R"} {
          set target ${base}_ASAP7_75t_R
        }
      }
      tree-bufx6f {
        if {$clock && [regexp {^BUFx(12|12f|16f)$} $base]} {
          set target BUFx6f_ASAP7_75t_$vt
        }
      }
      flops-x1 {
        if {[regexp {^SDFHx[234]$} $base]} {
          set target SDFHx1_ASAP7_75t_$vt
        }
      }
    }
    if {$target ne ""} {
      if {![replace_cell [$inst getName] $target]} {
        puts "FAIL  [$inst getName] cannot take $target"
        exit 1
      }
      incr swapped
    }
  }
  if {$swapped == 0} {
    puts "FAIL  the swap $swap found no cell to change"
    exit 1
  }
  puts "swap $swap: $swapped cells changed"
}

# Setup slack and port budgets
# A what-if swap writes its endpoints alone, for the slack that it leaves.
if {$part eq "timing"} {
  if {$swap eq "none"} {
    set budgets {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set reference "-"
      foreach key [array names ::clock_arrival::chosen "$name,*"] {
        set reference [string range $key [string length "$name,"] end]
      }
      lappend budgets [list $name [format %.1f [mean_clock_arrival $name]] $reference]
    }
    write_table $out/${prefix}_budgets.tsv "clock\tmean_arrival_ps\treference_pin" $budgets
  }

  set endpoints {}
  foreach pin [sta::endpoints] {
    lappend endpoints [list [get_full_name $pin] [get_property $pin slack_max]]
  }
  write_table $out/${prefix}_endpoints.tsv "endpoint\tsetup_slack_ps" $endpoints

  if {$swap eq "none"} {
    # Worst setup slack of any path through a cell, taken at its outputs
    set cells {}
    foreach inst [get_cells *] {
      set worst ""
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      lappend cells [list [get_full_name $inst] [expr {$worst eq "" ? "-" : $worst}]]
    }
    write_table $out/${prefix}_cell_slack.tsv "instance\tsetup_slack_ps" $cells

    # Connectivity, for the attribution of flat cells to units
    set pins {}
    foreach net [$block getNets] {
      set type [$net getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      foreach term [$net getITerms] {
        lappend pins [list [$net getName] $type [[$term getInst] getName] [[$term getMTerm] getName] \
          [$term getIoType]]
      }
      foreach term [$net getBTerms] {
        lappend pins [list [$net getName] $type "-" [$term getName] [$term getIoType]]
      }
    }
    write_table $out/nets.tsv "net\ttype\tinstance\tpin\tdirection" $pins
  }
  puts "$prefix: timing tables in $out"
  exit 0
}

# Power on the workload's activity
# The port file gives its loads in pF without saying so. The activity file
# sets its entries in ::so and then applies them itself.
set_cmd_units -capacitance pF
source $loads
set_cmd_units -capacitance fF
namespace eval ::so {}
source $activity
set scene [sta::cmd_scene]
set rows {}
set unknown 0
foreach inst [get_cells *] {
  set power [sta::instance_power $inst $scene]
  if {[llength $power] != 4} {
    puts "FAIL  no power for [get_full_name $inst]"
    exit 1
  }
  lappend rows [concat [list [get_full_name $inst] [get_property $inst ref_name]] $power]
}
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] eq "unknown"} {
    incr unknown
  }
}
if {$unknown > 0} {
  puts "FAIL  $unknown pins have no activity"
  exit 1
}
write_table $out/${prefix}_instances.tsv "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" $rows
report_power -digits 6 > $out/${prefix}_power.txt
puts "$prefix: [llength $rows] instances, power tables in $out"
