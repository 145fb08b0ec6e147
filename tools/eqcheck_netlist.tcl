# Placed netlist for the equivalence check, with and without the scan outputs

read_db $::env(EQCHECK_DB)
write_verilog $::env(EQCHECK_NET)/fxc_tile.v

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQCHECK_NET)/fxc_tile_noscan.v
