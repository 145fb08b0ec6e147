# fxc_tile at 1 GHz with scan_en left free, in ps and fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# Port budgets
#
# Budgets count from the mean clock arrival at the tile's registers. The
# binding case is one hop along a row. An output register of one tile drives
# the 8 um channel into the next tile, whose chain input passes one 27-bit
# subtractor before its register. If each tile meets its own budgets, the hop
# fits the cycle when the output and input budgets add up to the period less
# setup uncertainty (975 ps), plus the channel wire and the difference in mean
# clock arrival between neighbouring tiles (up to 35 ps of top skew).
#
#   650 ps out + 375 ps in = 1025 ps = 975 + 35 skew + 15 for the channel
#
# Inside the tile that leaves 975 - 650 = 325 ps from the clock to an east pin
# (clock to output is about 60 ps at SS, then a buffer) and 975 - 375 = 600 ps
# from a west pin through the subtractor and setup. A fast 27-bit subtractor
# takes about 250 ps at SS.
#
# South pins come from top registers, some of them several rows away. Each
# reaches a register or a clock gate enable through at most one gate, so
# 500 ps outside and 475 ps inside suit both sides. rdbk_coef leaves a
# register for the readback multiplexer in the south strip and keeps 375 ps
# inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, residual and error chains
set chain_inputs [get_ports {tres_in* fres_in* err_in*}]
set_input_delay {*}$outside -max 375 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs

# East edge
set chain_outputs [get_ports {tres_out* fres_out* err_out*}]
set_output_delay {*}$outside -max 650 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# South edge, decisions, configuration, reset and scan
set south_inputs [get_ports {tdec_* fdec_* cfg_* rdbk_tap* rst scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

set south_outputs [get_ports {rdbk_coef* scan_out*}]
set_output_delay {*}$outside -max 600 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
