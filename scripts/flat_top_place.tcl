# Placed top as netlists and estimated parasitics, until the routed top exists

set_thread_count $::env(CHECK_THREADS)
set out $::env(CHECK_OUT)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)

# Netlist as placed, for simulation
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/fxc_top.v

# Stand-in clock tree
# The placed top has no tree yet, and its clock nets reach the tiles with
# slews of nanoseconds, far outside the tile view's tables. A plain tree of
# the flow's buffers gives the timing checks slews of the right size. It is
# not the tree that the routed top will have.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/fxc_top_tree.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/fxc_top_tree.v
