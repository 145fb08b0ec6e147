# fxc_top at 1 GHz and 250 MHz with scan_en left free, in ps and fF

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk mgmt_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# Samples from the equalizer, west edge
set sample_inputs [get_ports {smp_valid smp_data*}]
set_input_delay {*}$core -max 450 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs

# Cancelled samples to the decoder, east edge
set sample_outputs [get_ports {cs_valid cs_data*}]
set_output_delay {*}$core -max 400 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

# Final decisions from the decoder, east edge
set decision_inputs [get_ports {fdec_valid fdec_data*}]
set_input_delay {*}$core -max 550 $decision_inputs
set_input_delay {*}$core -min 0 $decision_inputs

# Packet port, south edge
set packet_inputs [get_ports {pkt_in_valid pkt_in_data* pkt_out_ready}]
set_input_delay {*}$mgmt -max 1600 $packet_inputs
set_input_delay {*}$mgmt -min 0 $packet_inputs

set packet_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data*}]
set_output_delay {*}$mgmt -max 1600 $packet_outputs
set_output_delay {*}$mgmt -min 0 $packet_outputs

# Scan, south edge
# Chains 0 to 15 run on clk and chain 16 on mgmt_clk. The scan pins carry
# nothing at speed, but they stay timed at the clock's rate so that the flow
# buffers scan_en to all twelve tiles and repairs hold on the shift paths.
# scan_en takes no time outside, because with 200 ps it missed the farthest
# tile by 163 ps. The functional mode holds scan_en at 0, so this budget
# binds only the flow.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The chain ends take 200 ps outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set core_scan_inputs [get_ports $core_scan_in]
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs

set core_scan_outputs [get_ports $core_scan_out]
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

set_input_delay {*}$mgmt -max 200 [get_ports {scan_in[16]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$mgmt -max 200 [get_ports {scan_out[16]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[16]}]

# Asynchronous resets
# rst_n and mgmt_rst_n are asserted at any time and feed only two-flop
# synchronizers. We bound the wire to one clk period instead of a budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# Hold has no meaning for an input that is sampled through a synchronizer.
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# Crossings between clk and mgmt_clk
# Gray pointers and the reset handshake cross through two-flop synchronizers.
# We bound each crossing to one clk period, the shorter of the two, so that
# the bits of a pointer arrive within one cycle of either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# The same bound towards the core also covers the request FIFO words, which
# the parser reads through the read pointer's multiplexer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Response FIFO words are written on clk and leave on pkt_out_data through the
# read pointer's multiplexer. A word is written two mgmt_clk cycles or more
# before that pointer can select it, so it gets one mgmt_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {pkt_out_data*}]
# The clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Likewise towards the core.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
