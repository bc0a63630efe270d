# lsu_frontend, functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the shift enable low for mission mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Collector, straight from the top's north pins
set collector_in [get_ports -filter "direction == input" col_*]
set_input_delay {*}$core -max 480 $collector_in
# Hold 50 ps more on the collector inputs, for the top's clock derates
# At the top these pins are timed against a register and a front-end clock
# pin that lie 450 to 530 ps down the top's tree at FF, and the 5% derates
# on those paths take about 50 ps that the front end's own tree never shows.
set_input_delay {*}$core -min -50 $collector_in

# Ready, gated by the raw reset in the top
set_output_delay {*}$core -max 515 [get_ports col_ready]
set_output_delay {*}$core -min 0 [get_ports col_ready]

# Broadcast to the slices on both side edges
set broadcast [get_ports {bcw_* bce_*}]
set_output_delay {*}$core -max 878 $broadcast
set_output_delay {*}$core -min 0 $broadcast

# Full flags, line requests and completion, registered again in the top
set registered_out [get_ports {full* lrq_* cpl_*}]
set_output_delay {*}$core -max 828 $registered_out
set_output_delay {*}$core -min 0 $registered_out

# Register copy, commits, acknowledge, credits and reset from top registers
set top_driven [get_ports {cfg_* cmt_* ack_valid credit* rst_n test_mode}]
set_input_delay {*}$core -max 400 $top_driven
set_input_delay {*}$core -min 0 $top_driven

# Scan chains, routed across the top from its west edge
set_input_delay {*}$core -max 700 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 700 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
