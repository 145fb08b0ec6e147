# Plain flops to scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Sequential cells
# A cell with a clock pin is a clock gate, a scan flop, or a plain flop
# with a scan twin. Anything else (a latch, a flop with set or reset) has no
# twin in the library and stops the flow. Hardened blocks keep their own.
set flops {}
set gates {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  if {[string match ICG* $name]} {
    lappend gates $inst
  } elseif {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[regexp {^DFF[HL]QN?x[0-9]+_ASAP7_75t_[A-Z]+$} $name]} {
    lappend flops $inst
  } else {
    utl::error FLW 901 "[$inst getName] ($name) has no scan flop to replace it."
  }
}

# Clock gates
# Their test enable must already be on the scan enable, so that they are
# open while shifting.
foreach gate $gates {
  if {[[$gate findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 902 "Clock gate [$gate getName] has SE off $::env(SCAN_ENABLE)."
  }
}

# Swap
# The scan flops have QN only. DFFHQN and SDFH store the same value, so
# they swap pin for pin. A flop with Q gets an inverter on its D, which keeps
# the function and leaves Q on the flop itself.
set inverters 0
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFF([HL])(QN?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge output drive suffix
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set out [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable
  if {$out ne "NULL"} {
    [$flop findITerm QN] connect $out
  }
  if {$output eq "Q"} {
    set inverted [odb::dbNet_create $block ${name}_d_n]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_$suffix] ${name}_d_inv]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted
    [$flop findITerm D] connect $inverted
    incr inverters
  } else {
    [$flop findITerm D] connect $data
  }
}

puts "Scan swap: [llength $flops] flops replaced, $inverters inverters added, $scan_flops scan flops already in, [llength $gates] clock gates on $::env(SCAN_ENABLE)"
