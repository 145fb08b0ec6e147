# Routed tile utilization and SLVT share, by the cell check that the top shares
source [file join [file dirname [info script]] check_cells.tcl]
