# fxc_top in scan shift, in ps and fF

# Every flop takes its scan input and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

# Shift clocks
# The tester drives both clock pins at 100 MHz. No chain mixes the two, so
# they stay unrelated here too.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk mgmt_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets
# The tester gives every pin, scan or not, 30% of the shift period each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

set core_inputs [get_ports {smp_valid smp_data* fdec_valid fdec_data* scan_en}]
set core_outputs [get_ports {cs_valid cs_data*}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set mgmt_inputs [get_ports {pkt_in_valid pkt_in_data* pkt_out_ready scan_in[16]}]
set mgmt_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_data* scan_out[16]}]
set_input_delay {*}$mgmt -max 3000 $mgmt_inputs
set_input_delay {*}$mgmt -min 0 $mgmt_inputs
set_output_delay {*}$mgmt -max 3000 $mgmt_outputs
set_output_delay {*}$mgmt -min 0 $mgmt_outputs

# Asynchronous resets
# rst_n and mgmt_rst_n feed only two-flop synchronizers, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
# Hold has no meaning for an input that is sampled through a synchronizer.
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# Crossings between clk and mgmt_clk
# No chain crosses, and the functional crossings carry nothing while shifting,
# so one shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Likewise towards the core.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# The clocks are unrelated, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Likewise towards the core.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
