# Scan swap with the tiles set aside

# The swap takes every cell with a clock pin for a flop, so the tile's clock
# pin reads as a plain signal while it runs.
set tile_clock [[[ord::get_db] findMaster fxc_tile] findMTerm clk]
$tile_clock setSigType SIGNAL
source [file join [file dirname [info script]] scan_swap.tcl]
$tile_clock setSigType CLOCK
