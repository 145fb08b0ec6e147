# Read-back of the hand-off views in the timer: tile views under the top's
# netlist, the tile's netlist, each mode's SDC against the project's, and the
# block's abstract

set failures 0
set what $::env(CHECK_WHAT)

proc check {name ok detail} {
  global failures
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s  %-18s %-14s %s" $verdict $::env(CHECK_LABEL) $name $detail]
}

# A view that is missing or empty stops the session, since nothing after it
# can be judged.
proc need {path} {
  if {![file exists $path]} {
    check "file" 0 "$path is missing"
    exit 1
  }
  if {[file size $path] == 0} {
    check "file" 0 "$path is empty"
    exit 1
  }
}

# Runs a step on a hand-off view. A Tcl error or any warning or error that
# the tools print on the way is a failure.
proc step {name detail body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} message]
  set output [sta::redirect_string_end]
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $output]
  if {$status} {
    lappend messages [lindex [split $message \n] 0]
  }
  if {[llength $messages] > 0} {
    check $name 0 "$detail: [llength $messages] messages, such as [join [lrange $messages 0 2] {; }]"
    return 0
  }
  return 1
}

proc microns {value units} {
  return [format %.3f [expr {$value / double($units)}]]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Area of a box that a set of boxes covers, by x slabs
proc covered_area {boxes clip} {
  lassign $clip clip_x0 clip_y0 clip_x1 clip_y1
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $clip_x0)}]
    set y0 [expr {max($y0, $clip_y0)}]
    set x1 [expr {min($x1, $clip_x1)}]
    set y1 [expr {min($y1, $clip_y1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set edges {}
  foreach box $clipped {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set area 0
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set top {}
    set length 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        incr length [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr length [expr {$y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + double($right - $left) * $length}]
  }
  return $area
}

# Units, die and layer blockages of a DEF, read up to its nets
proc read_def_outline {path} {
  set units 0
  set die {}
  set blockages [dict create]
  set section ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^BLOCKAGES } $line]} {
      set section blockages
    } elseif {$section eq "blockages" && [regexp {^\s*- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line \
                -> layer x0 y0 x1 y1]} {
      dict lappend blockages $layer [list $x0 $y0 $x1 $y1]
    } elseif {$line eq "END BLOCKAGES" || [regexp {^(SPECIALNETS|NETS) } $line]} {
      break
    }
  }
  close $file
  return [list $units $die $blockages]
}

# Reads confined to one folder
# While confined, every command that reads a file refuses a path outside
# the folder, or one that does not exist, and exec and load refuse all.
namespace eval confined {
  variable folder ""
  variable commands {
    source end open 0 load all exec all cd 0 read_sdc end read_liberty end read_verilog end read_lef end
    read_def end read_db end read_spef end read_sdf end read_vcd end read_saif end read_upf end
  }
}

proc confined::refuse {command path} {
  variable folder
  if {$path eq ""} {
    error "refused $command: it reads no file of the folder"
  }
  set full [file normalize $path]
  for {set hops 0} {$hops < 20 && ![catch {file type $full} type] && $type eq "link"} {incr hops} {
    set full [file normalize [file join [file dirname $full] [file readlink $full]]]
  }
  if {[string first "$folder/" $full] != 0} {
    error "refused $command $path: outside the hand-off folder"
  }
  if {![file exists $full]} {
    error "refused $command $path: no such file in the hand-off folder"
  }
}

proc confine {folder} {
  set confined::folder [file normalize $folder]
  foreach {command position} $confined::commands {
    if {[info commands ::$command] eq ""} {
      continue
    }
    rename ::$command ::confined::real_$command
    if {$position eq "all"} {
      set body [list error "refused $command: no program or library may be run"]
    } else {
      set body "::confined::refuse $command \[lindex \$args $position\]"
    }
    proc ::$command {args} "$body\nuplevel 1 \[list ::confined::real_$command {*}\$args\]"
  }
  rename ::package ::confined::real_package
  proc ::package {args} {
    if {[lindex $args 0] eq "require" && [catch {::confined::real_package present {*}[lrange $args 1 end]}]} {
      error "refused package $args: it would be read from outside the hand-off folder"
    }
    uplevel 1 [list ::confined::real_package {*}$args]
  }
}

proc release {} {
  foreach command [concat [dict keys $confined::commands] package] {
    if {[info commands ::confined::real_$command] ne ""} {
      rename ::$command {}
      rename ::confined::real_$command ::$command
    }
  }
}

# Constraints as the timer holds them, and the worst setup and hold slack
# at every port, in $prefix.sdc and $prefix.tsv
proc write_tables {prefix} {
  write_sdc -no_timestamp -digits 6 $prefix.sdc
  set rows {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set side [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set worst none
      foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [format %.6f [get_property $end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend rows "[get_full_name $port]\t$delay\t$worst"
    }
  }
  set file [open $prefix.tsv w]
  puts $file [join [lsort $rows] \n]
  close $file
}

# Port delays by port, and every other constraint, of a table from
# write_tables. Reference pins are left out, because the project's SDC
# names none before the clock tree.
proc read_constraints {path} {
  set text [string map [list "\\\n" " "] [read_text $path]]
  set delays [dict create]
  set others {}
  foreach line [split $text \n] {
    regsub -all {\s+} [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line ""] " " line
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> direction port]} {
      dict lappend delays $port $line
    } else {
      lappend others $line
    }
  }
  return [list $delays [lsort $others]]
}

foreach lef $::env(CHECK_LEFS) {
  need $lef
  read_lef $lef
}

switch $what {
  top {
    # Tile views under the top's netlist
    foreach path [list $::env(CHECK_TILE_LEF) $::env(CHECK_TILE_LIB) $::env(CHECK_NETLIST)] {
      need $path
    }
    step "tile LEF" $::env(CHECK_TILE_LEF) {
      read_lef $::env(CHECK_TILE_LEF)
    }
    set master [[ord::get_db] findMaster fxc_tile]
    check "tile LEF" [expr {$master ne "NULL"}] \
      [expr {$master ne "NULL" ? "macro fxc_tile, [llength [$master getMTerms]] pins" : "no macro fxc_tile"}]

    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    if {[step "tile Liberty" $::env(CHECK_TILE_LIB) { read_liberty $::env(CHECK_TILE_LIB) }]} {
      set cells [get_lib_cells -quiet */fxc_tile]
      check "tile Liberty" [expr {[llength $cells] == 1}] \
        "[llength $cells] cell fxc_tile in [file tail $::env(CHECK_TILE_LIB)]"
    }

    # Clock latency
    # The view declares the tile's clock latency as the clock pin's
    # min_clock_tree_path and max_clock_tree_path arcs.
    set text [read_text $::env(CHECK_TILE_LIB)]
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
      check "latency" 0 "no pin clk in [file tail $::env(CHECK_TILE_LIB)]"
    } else {
      set end [string first "pin(" $text [expr {$start + 1}]]
      set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
      foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^",]+)}]
        set found [regexp $pattern $clock_pin -> value]
        check "latency" $found [expr {$found ? "${kind}_clock_tree_path declared, $value ps at the first slew" \
          : "no ${kind}_clock_tree_path with values on clk"}]
      }
    }

    if {[step "link" $::env(CHECK_NETLIST) {
      read_verilog $::env(CHECK_NETLIST)
      link_design fxc_top
    }]} {
      set tiles [get_cells -quiet -filter "ref_name == fxc_tile" *]
      check "link" [expr {[llength $tiles] > 0}] "fxc_top linked, [llength $tiles] instances of fxc_tile"
    }
  }
  tile {
    need $::env(CHECK_NETLIST)
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    if {[step "link" $::env(CHECK_NETLIST) {
      read_verilog $::env(CHECK_NETLIST)
      link_design fxc_tile
    }]} {
      check "link" 1 "fxc_tile linked, [llength [get_cells *]] cells"
    }
  }
  project -
  sdc {
    # The level's netlist, and for the top the tile's views
    set level $::env(CHECK_LEVEL)
    set sdc $::env(CHECK_SDC)
    need $::env(CHECK_NETLIST)
    if {$level eq "fxc_top"} {
      need $::env(CHECK_TILE_LEF)
      need $::env(CHECK_TILE_LIB)
      read_lef $::env(CHECK_TILE_LEF)
    }
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    if {$level eq "fxc_top"} {
      read_liberty $::env(CHECK_TILE_LIB)
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $level

    # The project's SDC sources its own files from the project's root.
    if {$what eq "project"} {
      cd $::env(CHECK_ROOT)
      read_sdc $sdc
      write_tables $::env(CHECK_TABLE)
      exit 0
    }

    # Hand-off SDC, read from inside the copy of the folder with every read
    # confined to it
    need $sdc
    set folder $::env(CHECK_COPY)
    cd $folder
    set read [step "SDC" [file tail $sdc] {
      confine $folder
      read_sdc $sdc
    }]
    release
    if {!$read} {
      exit 1
    }
    write_tables $::env(CHECK_TABLE)

    # Against the project's SDC, read in a session of its own
    set project $::env(CHECK_PROJECT_TABLE)
    if {![file exists $project.sdc] || ![file exists $project.tsv]} {
      check "SDC" 0 "[file tail $sdc]: no tables of $::env(CHECK_PROJECT_SDC) to compare with, see its session's log"
      exit 1
    }
    lassign [read_constraints $project.sdc] project_delays project_others
    lassign [read_constraints $::env(CHECK_TABLE).sdc] delays others
    set open_ports {}
    set changed_ports {}
    dict for {port lines} $project_delays {
      if {![dict exists $delays $port]} {
        lappend open_ports $port
      } elseif {[lsort [dict get $delays $port]] ne [lsort $lines]} {
        lappend changed_ports $port
      }
    }
    set added_ports [lmap port [dict keys $delays] {expr {[dict exists $project_delays $port] ? [continue] : $port}}]
    set missing [lmap line $project_others {expr {$line in $others ? [continue] : $line}}]
    set added [lmap line $others {expr {$line in $project_others ? [continue] : $line}}]
    set slacks [split [string trim [read_text $::env(CHECK_TABLE).tsv]] \n]
    set project_slacks [split [string trim [read_text $project.tsv]] \n]
    set moved [lmap row $slacks {expr {$row in $project_slacks ? [continue] : [lindex [split $row \t] 0]}}]
    set count [llength [concat {*}[dict values $delays]]]
    set references [llength [regexp -all -inline -line {^set_(?:input|output)_delay .* -reference_pin } \
      [read_text $::env(CHECK_TABLE).sdc]]]

    set problems {}
    if {[llength $open_ports]} {
      lappend problems "[llength $open_ports] ports unconstrained that the project's SDC constrains, such as [lrange $open_ports 0 2]"
    }
    if {[llength $changed_ports] + [llength $added_ports]} {
      lappend problems "[llength $changed_ports] ports with other delays and [llength $added_ports] with delays the project's SDC does not set, such as [lrange [concat $changed_ports $added_ports] 0 2]"
    }
    if {[llength $missing] + [llength $added]} {
      lappend problems "[llength $missing] other constraints missing and [llength $added] added, such as [lindex [concat $missing $added] 0]"
    }
    if {[llength $moved] || [llength $slacks] != [llength $project_slacks]} {
      lappend problems "[llength $moved] port slacks differ, such as at [lsort -unique [lrange $moved 0 2]]"
    }
    check "SDC" [expr {[llength $problems] == 0}] [expr {[llength $problems] ? "[file tail $sdc] against $::env(CHECK_PROJECT_SDC): [join $problems {; }]" \
      : "[file tail $sdc] read alone in a copy of the folder: as $::env(CHECK_PROJECT_SDC), $count delays on [dict size $delays] ports ($references from a register pin), [llength $others] other constraints, and [llength $slacks] port slacks at SS"}]
  }
  block {
    # Block abstract against the netlist's ports and the final layout
    foreach path [list $::env(CHECK_BLOCK_LEF) $::env(CHECK_NETLIST) $::env(CHECK_DEF)] {
      need $path
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    if {![step "block LEF" $::env(CHECK_BLOCK_LEF) { read_lef $::env(CHECK_BLOCK_LEF) }]} {
      exit 1
    }
    set master [[ord::get_db] findMaster fxc_top]
    if {$master eq "NULL"} {
      check "block LEF" 0 "no macro fxc_top in $::env(CHECK_BLOCK_LEF)"
      exit 1
    }
    check "block LEF" 1 "macro fxc_top, [llength [$master getMTerms]] pins, class [$master getType]"

    # Ports of the netlist, bit by bit
    set ports [dict create]
    set text [read_text $::env(CHECK_NETLIST)]
    set module [string first "module fxc_top " $text]
    set header [string range $text $module [string first "endmodule" $text $module]]
    foreach {-> direction msb lsb name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $header] {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
    check "netlist ports" [expr {$module >= 0 && [dict size $ports] > 0}] \
      "[dict size $ports] port bits in module fxc_top of [file tail $::env(CHECK_NETLIST)]"

    set missing {}
    set turned {}
    set pins [dict create]
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
      }
      dict set pins $name [string tolower [$mterm getIoType]]
      if {[llength [$mterm getMPins]] == 0} {
        lappend missing "$name (no shape)"
      }
    }
    dict for {name direction} $ports {
      if {![dict exists $pins $name]} {
        lappend missing $name
      } elseif {[dict get $pins $name] ne $direction} {
        lappend turned "$name ([dict get $pins $name], $direction in the netlist)"
      }
    }
    set extra {}
    foreach name [dict keys $pins] {
      if {![dict exists $ports $name]} {
        lappend extra $name
      }
    }
    check "pins" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
      [expr {[llength $missing] + [llength $extra] == 0 ? "every port of the netlist is a pin" \
        : "[llength $missing] ports without a pin, such as [lrange $missing 0 4]; [llength $extra] pins not in the netlist, such as [lrange $extra 0 4]"}]
    check "directions" [expr {[llength $turned] == 0}] \
      [expr {[llength $turned] == 0 ? "every pin has the port's direction" : "[llength $turned] differ, such as [lrange $turned 0 2]"}]
    check "supply pins" [expr {"VDD" in $supplies && "VSS" in $supplies}] "power and ground pins: [lsort $supplies]"

    # Die of the final DEF, and the keep-out
    # The stock final report deletes routing blockages before it writes the
    # final DEF, so the keep-out is read from the DEF that the flow writes
    # of the final database as it stands. It is the M7 blockage that reaches
    # the die's north-east corner, as the floorplan makes it.
    lassign [read_def_outline $::env(CHECK_DEF)] def_units die
    if {[llength $die] != 4 || $def_units != $units} {
      check "size" 0 "no DIEAREA in $::env(CHECK_DEF), or its units ($def_units) are not the LEF's ($units)"
      exit 1
    }
    lassign $die die_x0 die_y0 die_x1 die_y1
    set width [expr {$die_x1 - $die_x0}]
    set height [expr {$die_y1 - $die_y0}]
    check "size" [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
      "[microns [$master getWidth] $units] x [microns [$master getHeight] $units] um, die of the DEF [microns $width $units] x [microns $height $units] um"

    need $::env(CHECK_KEEP_OUT_DEF)
    lassign [read_def_outline $::env(CHECK_KEEP_OUT_DEF)] keep_out_units keep_out_die blockages
    set keep_out {}
    if {$keep_out_units == $units && $keep_out_die eq $die && [dict exists $blockages M7]} {
      foreach box [dict get $blockages M7] {
        if {[lindex $box 2] >= $die_x1 && [lindex $box 3] >= $die_y1} {
          set keep_out [list [expr {[lindex $box 0] - $die_x0}] [expr {[lindex $box 1] - $die_y0}] $width $height]
        }
      }
    }
    if {$keep_out eq ""} {
      check "keep-out" 0 "no M7 blockage in the north-east corner of $::env(CHECK_KEEP_OUT_DEF), or its die is not the final one"
      exit 1
    }

    # M1 to M7 must be obstructed over the whole keep-out. On M8 and M9 the
    # obstructions and the supply pins together must cover it, so that
    # nothing but the supplies passes.
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set supply_shapes [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend supply_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    lassign $keep_out x0 y0 x1 y1
    set keep_out_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set open_layers {}
    foreach level {1 2 3 4 5 6 7 8 9} {
      set layer M$level
      set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
      if {$level >= 8 && [dict exists $supply_shapes $layer]} {
        set boxes [concat $boxes [dict get $supply_shapes $layer]]
      }
      set share [expr {[covered_area $boxes $keep_out] / $keep_out_area}]
      if {$share < 1.0} {
        lappend open_layers [format "%s (%.1f%% covered)" $layer [expr {100 * $share}]]
      }
    }
    check "keep-out" [expr {[llength $open_layers] == 0}] \
      [format "(%s, %s) to (%s, %s) um: %s" [microns $x0 $units] [microns $y0 $units] [microns $x1 $units] [microns $y1 $units] \
        [expr {[llength $open_layers] == 0 ? "obstructed on M1 to M7, obstructions and supply pins only on M8 and M9" \
          : "open on [join $open_layers {, }]"}]]
    # Shapes past the outline are noted, not failed: the chip decides
    # whether the blocks abut.
    set outside {}
    dict for {layer boxes} $obstructions {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set past [expr {max(-$x0, -$y0, $x1 - $width, $y1 - $height)}]
        if {$past > 0 && (![dict exists $outside $layer] || $past > [dict get $outside $layer])} {
          dict set outside $layer $past
        }
      }
    }
    if {[dict size $outside] > 0} {
      puts [format "NOTE  %-18s %-14s %s" $::env(CHECK_LABEL) "outline" \
        "obstructions on [dict size $outside] layers reach up to [microns [tcl::mathfunc::max {*}[dict values $outside]] $units] um past the outline"]
    }

    set supply_layers [lsort [dict keys $supply_shapes]]
    check "supply layers" [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply pin shapes on [join $supply_layers {, }]"
  }
}

exit [expr {$failures > 0}]
