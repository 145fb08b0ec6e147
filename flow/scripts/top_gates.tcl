# Clock gates beside the registers they clock

# Each gate moves to the centre of the registers on its output before the
# tree is built. Left where placement puts it, next to its enable logic, a
# gate reached its registers over a long gated net, and the tree builder
# misjudged those branches by up to 40 ps.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) / $site_width) * $site_width}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  incr moved
}
puts "Clock gates placed at their registers: $moved"

detailed_placement
check_placement -verbose
