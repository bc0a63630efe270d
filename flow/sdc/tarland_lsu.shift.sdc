# tarland_lsu, scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold test mode, which bypasses the core reset synchronizer
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Functional ports keep their mission-mode budgets
set collector_in [get_ports -filter "direction == input" col_*]
set_input_delay {*}$core -max 445 $collector_in
set_input_delay {*}$core -min 0 $collector_in
set_output_delay {*}$core -max 445 [get_ports col_ready]
set_output_delay {*}$core -min 0 [get_ports col_ready]

set commit_in [get_ports -filter "direction == input" cmt_*]
set_input_delay {*}$core -max 500 $commit_in
set_input_delay {*}$core -min 0 $commit_in
set_output_delay {*}$core -max 500 [get_ports cmt_ready]
set_output_delay {*}$core -min 0 [get_ports cmt_ready]

set_output_delay {*}$core -max 445 [get_ports bank_*]
set_output_delay {*}$core -min 0 [get_ports bank_*]

set_output_delay {*}$core -max 610 [get_ports rpl_*]
set_output_delay {*}$core -min 0 [get_ports rpl_*]

set_output_delay {*}$core -max 555 [get_ports lrq_*]
set_output_delay {*}$core -min 0 [get_ports lrq_*]

# AHB-Lite and its synchronous reset, on the fabric clock
set fabric_in [get_ports -filter "direction == input" {ahb_* hresetn}]
set_input_delay {*}$fabric -max 1250 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set fabric_out [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max 1250 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Tester inputs and chains, with a quarter of the shift period outside
# With test mode held, rst_n bypasses the synchronizer, so the tester drives it on clk like the scan pins.
set tester_in [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 2500 $tester_in
set_input_delay {*}$core -min 0 $tester_in
set_output_delay {*}$core -max 2500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Register copy and error counts between clk and hclk
# Both directions are four-phase handshakes whose request and acknowledge pass two-flop
# synchronizers and whose data is held; the core-reset flag passes one more synchronizer.
# Keep the mission-mode bound of one clk period, since the crossings are the same wires and
# the two shift clocks need not be in phase.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1111
# The receiving side samples only what has been held for a cycle or more, so no hold check applies.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same bound and reason apply from clk to hclk.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1111
# No hold check, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
