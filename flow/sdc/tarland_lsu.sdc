# tarland_lsu, implementation

# Core and fabric clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Slew limit at the partitions' pins
# The partitions' views give their pins no limit, so repair left the wire
# from scan_in[7] to slice 3 on one buffer, with 3.3 ns at the pin. The
# kit's own limit of 320 ps then holds on every pin of the design.
set_max_transition 320 [current_design]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Collector, north
set collector_in [get_ports -filter "direction == input" col_*]
set_input_delay {*}$core -max 445 $collector_in
set_input_delay {*}$core -min 0 $collector_in
set_output_delay {*}$core -max 445 [get_ports col_ready]
set_output_delay {*}$core -min 0 [get_ports col_ready]

# Store commits, west
set commit_in [get_ports -filter "direction == input" cmt_*]
set_input_delay {*}$core -max 500 $commit_in
set_input_delay {*}$core -min 0 $commit_in
set_output_delay {*}$core -max 500 [get_ports cmt_ready]
set_output_delay {*}$core -min 0 [get_ports cmt_ready]

# Bank requests, south
set_output_delay {*}$core -max 445 [get_ports bank_*]
set_output_delay {*}$core -min 0 [get_ports bank_*]

# Replay and acknowledge, west
set_output_delay {*}$core -max 610 [get_ports rpl_*]
set_output_delay {*}$core -min 0 [get_ports rpl_*]

# Line requests, east
set_output_delay {*}$core -max 555 [get_ports lrq_*]
set_output_delay {*}$core -min 0 [get_ports lrq_*]

# AHB-Lite and its synchronous reset, on the fabric clock
set fabric_in [get_ports -filter "direction == input" {ahb_* hresetn}]
set_input_delay {*}$fabric -max 1250 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set fabric_out [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max 1250 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Scan enable, test mode and chains, static in mission mode, with a nominal 100 ps outside
# The flow leaves the scan enable and test mode free, so that the shift paths between flops get
# hold repair at the fast clock; the sign-off modes hold them instead.
set test_in [get_ports -filter {name != scan_in[11]} {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 100 $test_in
set_input_delay {*}$core -min 0 $test_in
set test_out [get_ports -filter {name != scan_out[11]} scan_out*]
set_output_delay {*}$core -max 100 $test_out
set_output_delay {*}$core -min 0 $test_out

# Chain 11 links the hclk flops, so its ports are timed on hclk
set_input_delay {*}$fabric -max 100 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 100 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]

# Scan enable at the shift clock
# scan_en changes only between cycles of the 10 ns shift clock, where the shift-mode SDC times it, and
# the func-mode SDC holds it low. A 10 ns bound keeps repair from buffering it to every partition at
# the mission clock, while its hold stays checked.
set_max_delay 10000 -from [get_ports scan_en]

# Core reset
# In func mode rst_n is asynchronous, and the func-mode SDC bounds it at one clk period to the
# synchronizer, to the first distribution stage and to col_ready and cmt_ready, which it gates
# without a register. In shift mode the synchronizer is bypassed and the tester drives rst_n on clk,
# with a hold budget of 0 at the mean arrival. A budget of 0 both ways gives the flow that bound,
# counted from the mean arrival, and shift mode's hold: with its hold path false here, rst_n to
# u_reset_tree.u_reset_sync.u_sync.stage1 read -0.051 ns at SS in shift mode (run signoff-12), where
# no stage had repaired it.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Crossing registers, fabric to core
set fabric_launch [get_cells {u_config_cross.request* u_config_cross.hold* u_count_cross.acknowledge*}]
set core_capture [get_cells {u_config_cross.u_request_sync.stage1* u_count_cross.u_acknowledge_sync.stage1*
  u_config_cross.cfg_window* u_config_cross.cfg_count_en* u_config_cross.cfg_clear_bit*}]

# Crossing registers, core to fabric
set core_launch [get_cells {u_config_cross.acknowledge* u_config_cross.core_reset_flag* u_count_cross.request*
  u_count_cross.hold*}]
set fabric_capture [get_cells {u_config_cross.u_acknowledge_sync.stage1* u_config_cross.u_reset_flag_sync.stage1*
  u_count_cross.u_request_sync.stage1* u_count_cross.single_copy* u_count_cross.double_copy*}]

# Register copy and error counts between clk and hclk
# Both directions are four-phase handshakes whose request and acknowledge pass two-flop
# synchronizers and whose data is held; the core-reset flag passes one more synchronizer.
# Bound these registers alone to one clk period, so the held data settles before the synchronized
# request can capture it, two receiving edges later at the soonest.
set_max_delay -ignore_clock_latency -from $fabric_launch -to $core_capture 1111
# The receiving side samples only what has been held for a cycle or more, so no hold check applies.
set_false_path -hold -from $fabric_launch -to $core_capture
# The same bound and reason apply from clk to hclk.
set_max_delay -ignore_clock_latency -from $core_launch -to $fabric_capture 1111
# No hold check, as above.
set_false_path -hold -from $core_launch -to $fabric_capture
