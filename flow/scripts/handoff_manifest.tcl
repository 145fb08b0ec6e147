# Manifest of the hand-off folder: files, commit and the sign-off runs behind them

package require json

set handoff $::env(HANDOFF)
set signoff $::env(HANDOFF_SIGNOFF)
set unsigned [expr {$::env(HANDOFF_UNSIGNED) eq "1"}]

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc utc {seconds} {
  return [clock format $seconds -format "%Y-%m-%d %H:%M UTC" -gmt 1]
}

# Files, as the copy step listed them: file, view, source
set rows {}
set file [open $::env(HANDOFF_SOURCES)]
while {[gets $file line] >= 0} {
  lappend rows [split $line \t]
}
close $file

# Commit
set commit [exec git rev-parse HEAD]
set status [string trim [exec git status --porcelain]]
if {$status eq ""} {
  set tree "tree clean"
} else {
  set tree "tree modified: [llength [split $status \n]] paths differ from the commit"
}

# Sign-off runs
# A level is signed off when its report says PASS and every handed-off file
# that the run read is still the file it read.
set header {}
set signed 1
foreach {level run} [list fxc_tile $::env(HANDOFF_TILE_SIGNOFF) fxc_top $::env(HANDOFF_TOP_SIGNOFF)] {
  set path $signoff/$run/report.json
  if {![file exists $path] || [file size $path] == 0} {
    lappend header "# sign-off $level\tNOT SIGNED OFF: $path is missing"
    set signed 0
    continue
  }
  set file [open $path]
  set report [json::json2dict [read $file]]
  close $file
  set verdict [dict get $report verdict]
  set checks [dict get $report checks]
  set passed 0
  dict for {name check} $checks {
    if {[dict get $check status] eq "pass"} {
      incr passed
    }
  }
  set inputs [expr {[dict exists $report inputs] ? [dict get $report inputs] : {}}]
  set same {}
  set changed {}
  foreach row $rows {
    lassign $row name view source
    if {[dict exists $inputs $source]} {
      if {[dict get $inputs $source] eq [sha256 $source]} {
        lappend same $source
      } else {
        lappend changed $source
      }
    }
  }
  if {$verdict ne "PASS"} {
    set state "NOT SIGNED OFF: SIGNOFF $verdict"
    set signed 0
  } elseif {[llength $changed] > 0} {
    set state "NOT SIGNED OFF: files changed since its SIGNOFF PASS"
    set signed 0
  } else {
    set state "SIGNOFF PASS"
  }
  set line "# sign-off $level\t$run\t$state\t$passed of [dict size $checks] checks passed\t[utc [file mtime $path]]"
  append line "\tsignoff [dict get $report version]\t$path"
  lappend header $line
  if {[llength $changed] > 0} {
    lappend header "# changed since sign-off $level\t[join $changed {, }]"
  }
  lappend header "# read by sign-off $level\t[expr {[llength $same] ? [join $same {, }] : {none of the handed-off files}}]"
}
if {!$signed} {
  lappend header [expr {$unsigned ? "# handed off\tUNSIGNED, by HANDOFF_UNSIGNED=1" \
    : "# handed off\tno, both levels must be signed off (or HANDOFF_UNSIGNED=1 given)"}]
}

# Write
set out [open $handoff/manifest.tsv w]
puts $out "# fxc_tile and fxc_top hand-off"
puts $out "# written\t[utc [clock seconds]]"
puts $out "# release\t$::env(HANDOFF_RELEASE)"
puts $out "# commit\t$commit\t$tree"
foreach line $header {
  puts $out $line
}
if {[info exists ::env(HANDOFF_NOTES)] && [file exists $::env(HANDOFF_NOTES)]} {
  set notes [open $::env(HANDOFF_NOTES)]
  while {[gets $notes line] >= 0} {
    puts $out "# $line"
  }
  close $notes
}
puts $out "file\tsha256\tbytes\tview\tsource"
foreach row $rows {
  lassign $row name view source
  puts $out [join [list $name [sha256 $handoff/$name] [file size $handoff/$name] $view $source] \t]
}
close $out

foreach line $header {
  if {[string match "# sign-off *" $line] || [string match "# handed off*" $line]} {
    puts [string range $line 2 end]
  }
}
puts "Manifest of [llength $rows] files in $handoff/manifest.tsv"
exit [expr {$signed || $unsigned ? 0 : 1}]
