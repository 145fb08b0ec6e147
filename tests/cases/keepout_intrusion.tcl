# Routed top with one buffer and one M3 wire moved into the keep-out, which the keep-out check must refuse

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
set die [$block getDieArea]

# The keep-out holds the die's north-east corner, so 10 um in from it is
# inside whatever its size.
set x [expr {[$die xMax] - 10 * $units}]
set y [expr {[$die yMax] - 10 * $units}]

set buffer ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq ""} {
  puts "no buffer in $::env(CASE_DEF)"
  exit 1
}
$buffer setLocation $x $y
puts "moved [$buffer getName] ([[$buffer getMaster] getName]) to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

# A segment added to a routed signal net stands in for a wire moved there.
set wire ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    break
  }
}
if {$wire eq ""} {
  puts "no routed signal net in $::env(CASE_DEF)"
  exit 1
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {$x - 5 * $units}] [expr {$y - 5 * $units}]
$encoder addPoint [expr {$x - 5 * $units}] $y
$encoder end
puts "added an M3 wire to [$net getName] at x = [ord::dbu_to_microns [expr {$x - 5 * $units}]]"

write_def $::env(CASE_OUT)
