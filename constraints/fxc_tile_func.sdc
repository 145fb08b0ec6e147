# fxc_tile in functional mode, in ps and fF

# Scan shift off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Clock pin drivers
# Sign-off drives the clock pins too. The flow file leaves them out, because
# a timing view written from it would add that driver to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]

# Clocks and budgets of the flow file, whose path counts from the project root
source constraints/fxc_tile_flow.sdc
