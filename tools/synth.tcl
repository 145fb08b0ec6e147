# Synthesis of one level with gatesyn, driven by tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# SS libraries, LVT first
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Timing views of hardened blocks go last, since the first library sets the units.
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Cell sizes and wires for the layout estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells kept out of the netlist
# The layout swaps every flop for SDFH after the floorplan, and DFFHQx4, the
# negative-edge flops and the set/reset flop have no scan twin. Only DFFHQN is
# mapped here, and no scan flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF*}

# Register policy
# Equal and constant registers stay under their RTL names, so that the RTL
# check can pair them and the reset copies keep their places in the floorplan.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock at the registers
# The port budgets count from the mean clock arrival at the registers, while
# gatesyn counts them from the clock source and credits inputs with the depth
# of its estimated tree. A zero network latency puts the registers' edge at the
# source, so input paths get no such credit.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Margin for layout
# Twice the sign-off derate on late cells leaves room for scan flops, wires
# and repair that this estimate does not see.
set_timing_derate -late 1.10 -cell_delay

# Clock gates
# An instantiated gate stays, also one whose enable folds to a constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The stages guide a later equivalence proof and leave the netlist as it is.
# With a power weight, clock gating stays off: the RTL's own gates are kept,
# and a gate of synthesis's own would have no scan enable.
if {$::env(SYNTH_POWER) ne ""} {
    set_clock_gating -off
    synthesize -power $::env(SYNTH_POWER) -stages $out/stages
} else {
    synthesize -stages $out/stages
}

# Netlist and reports
write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_results > $out/results.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt

# Summary by cell kind and threshold
set total 0
set total_area 0.0
foreach kind {buffer tie flop gate macro slvt} {
    set count($kind) 0
    set area($kind) 0.0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr count(macro)
        continue
    }
    set cell_area [get_property $cell area]
    incr total
    set total_area [expr {$total_area + $cell_area}]
    set kinds {}
    if {[get_property $cell is_buffer]} { lappend kinds buffer }
    if {[string match TIE* $master]} { lappend kinds tie }
    if {[string match DFF* $master] || [string match SDF* $master]} { lappend kinds flop }
    if {[string match ICG* $master]} { lappend kinds gate }
    if {[string match *_SL $master]} { lappend kinds slvt }
    foreach kind $kinds {
        incr count($kind)
        set area($kind) [expr {$area($kind) + $cell_area}]
    }
}

set logic [expr {$total - $count(buffer) - $count(tie)}]
set logic_area [expr {$total_area - $area(buffer) - $area(tie)}]
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %8s %12s" "" cells "area (um2)"]
puts $summary [format "%-28s %8d %12.1f" "all standard cells" $total $total_area]
puts $summary [format "%-28s %8d %12.1f" "without buffers and ties" $logic $logic_area]
puts $summary [format "%-28s %8d %12.1f" "flops" $count(flop) $area(flop)]
puts $summary [format "%-28s %8d %12.1f" "clock gates" $count(gate) $area(gate)]
puts $summary [format "%-28s %8d %12.1f" "SLVT" $count(slvt) $area(slvt)]
puts $summary [format "%-28s %8.1f%%" "SLVT share of cells" [expr {100.0 * $count(slvt) / max($total, 1)}]]
puts $summary [format "%-28s %8d" "macro instances" $count(macro)]
puts $summary [format "%-28s %8.1f ps" "worst setup slack, unrepaired" [worst_slack -max]]
close $summary

