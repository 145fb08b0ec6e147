# Hand-off SDC with its port budgets resolved, and its timing against the project's SDC

set handoff $::env(HANDOFF)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)
set work $::env(HANDOFF_WORK)
set handoff_sdc $handoff/$level/${level}_$mode.sdc
set project_sdc constraints/${level}_$mode.sdc
set corners {slow typical fast}
set corner_names {slow SS typical TT fast FF}
set label "$level $mode"

proc fail {detail} {
  global label
  puts [format "FAIL  %-18s %-14s %s" $label "SDC" $detail]
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# The level as handed off, at every corner
# The top takes the tile's views from the hand-off. Parasitics are the
# corner's own where the folder holds them, else its one file.
define_corners {*}$corners
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
if {$level eq "fxc_top"} {
  read_lef $handoff/fxc_tile/fxc_tile.lef
}
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  if {$level eq "fxc_top"} {
    read_liberty -corner $corner $handoff/fxc_tile/fxc_tile_$corner.lib
  }
}
read_verilog $handoff/$level/$level.v
link_design $level
foreach corner $corners {
  set spef $handoff/$level/${level}_[dict get $corner_names $corner].spef
  if {![file exists $spef]} {
    set spef $handoff/$level/$level.spef
  }
  read_spef -corner $corner $spef
}

# Constraints
# The project's SDC picks its reference registers only once the session
# says that the clock tree is built, as sign-off's session does. The
# hand-off SDC gets the clocks propagated after it is read, as sign-off
# times it.
if {$step eq "resolve"} {
  set ::clock_tree_built 1
  read_sdc $project_sdc
} else {
  read_sdc $handoff_sdc
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp -digits 6 $work/${step}_constraints.sdc

# Worst slack at each port, by corner and check
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  lappend ports [list [get_full_name $port] $port [sta::port_direction $port]]
}
set table {}
foreach entry [lsort -index 0 $ports] {
  lassign $entry name port direction
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach corner $corners {
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths $side $port -scenes $corner -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend table [list $name $direction $corner $delay [expr {$worst eq "" ? "none" : [format %.6f $worst]}]]
    }
  }
}
write_text $work/${step}_slacks.tsv "[join [lmap row $table {join $row \t}] \n]\n"

if {$step eq "resolve"} {
  # Reference registers as the timer holds them, one for each clock
  set references [dict create]
  foreach line [split [read_text $work/resolve_constraints.sdc] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      fail "$clock counts from [dict size $pins] registers in [file tail $project_sdc], not one"
    }
  }

  # Arrival of each clock at its registers: their mean, and the reference
  # register's own, midway between early and late as the budgets take it
  set arrivals [dict create]
  dict for {clock pins} $references {
    set pin [lindex [dict keys $pins] 0]
    dict set references $clock $pin
    foreach corner $corners {
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 6 [get_pins $pin]
      set text [sta::redirect_string_end]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        fail "no arrival of $clock at $pin at $corner"
      }
      dict set arrivals $clock $corner [list [mean_clock_arrival $clock $corner] [expr {($early + $late) / 2}]]
    }
  }

  # Project SDC with its own sourced files written in, then the budget
  # procedures replaced by what they gave
  proc inline {path} {
    set lines {}
    foreach line [split [string trimright [read_text $path] \n] \n] {
      if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> file]} {
        lappend lines "# $file" {*}[inline $file]
      } else {
        lappend lines $line
      }
    }
    return $lines
  }

  proc wrap {text prefix} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
      if {$line ne "" && [string length "$prefix$line $word"] > 78} {
        lappend lines "$prefix$line"
        set line $word
      } else {
        set line [string trim "$line $word"]
      }
    }
    lappend lines "$prefix$line"
    return [lmap line $lines {string map {~ " "} $line}]
  }

  set lines [list "# Generated by make handoff (flow/scripts/handoff_sdc.tcl) from $project_sdc"]
  set resolved {}
  foreach line [inline $project_sdc] {
    if {[regexp {^\s*source\s+\S+\s*$} $line]} {
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
      if {![dict exists $references $clock]} {
        fail "$clock has no reference register in the constraints as read"
      }
      set pin [dict get $references $clock]
      set means {}
      set offset 0
      foreach corner $corners {
        lassign [dict get $arrivals $clock $corner] mean arrival
        lappend means [format "%.1f~ps at %s" $mean [dict get $corner_names $corner]]
        set offset [expr {max($offset, abs($arrival - $mean))}]
      }
      set comment "$clock counts from the mean arrival at its registers, [join [lrange $means 0 end-1] {, }]\
        and [lindex $means end] in this layout. The register below is the one nearest that mean at all three\
        corners, within [format %.2f~ps $offset]."
      lappend lines {*}[wrap $comment "${indent}# "]
      lappend lines "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      lappend resolved $clock
      continue
    }
    if {[regexp {^\s*[^#].*\m(at_mean_arrival|mean_clock_arrival|source)\M} $line -> word]} {
      fail "$word left in a line that cannot be resolved: [string trim $line]"
    }
    lappend lines $line
  }
  if {[llength $resolved] != [dict size $references]} {
    fail "[dict size $references] clocks with reference registers, [llength $resolved] budget variables resolved"
  }
  write_text $handoff_sdc "[join $lines \n]\n"
  puts "Resolved [file tail $handoff_sdc]: [join [lmap clock $resolved {format {%s at %s} $clock [dict get $references $clock]}] {, }]"
  exit 0
}

# Hand-off SDC against the project's, as the timer holds them and by slack
set differences {}
foreach kind {constraints slacks} extension {sdc tsv} {
  set project [split [read_text $work/resolve_$kind.$extension] \n]
  set handed [split [read_text $work/verify_$kind.$extension] \n]
  if {$project ne $handed} {
    set count 0
    foreach a $project b $handed {
      if {$a ne $b} {
        incr count
      }
    }
    lappend differences "$count lines of the $kind differ"
  }
}
if {[llength $differences] > 0} {
  fail "[file tail $handoff_sdc] against $project_sdc: [join $differences {, }], see $work"
}
set delays [llength [regexp -all -inline -line {^set_(?:input|output)_delay } [read_text $work/verify_constraints.sdc]]]
set counted 0
set worst [dict create]
foreach row $table {
  lassign $row name direction corner delay slack
  if {$slack ne "none"} {
    incr counted
    set key $corner,$delay
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}
set summary [lmap corner $corners {
  format "%s %.1f / %.1f ps" [dict get $corner_names $corner] [dict get $worst $corner,max] [dict get $worst $corner,min]
}]
puts [format "PASS  %-18s %-14s %s" $label "SDC" \
  "[file tail $handoff_sdc] times as $project_sdc: $delays port delays, $counted port slacks identical, worst setup / hold at a port [join $summary {, }]"]
exit 0
