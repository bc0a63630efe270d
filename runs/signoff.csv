name,figure,value
lsu_frontend-base,bench_bank_requests_per_cycle,32
lsu_frontend-base,bench_first_request_cycles,7
lsu_frontend-base,bench_instructions_per_cycle,1
lsu_frontend-base,cell_area_um2,5588.82
lsu_frontend-base,core_area_um2,10138.8
lsu_frontend-base,die_area_um2,10206.9
lsu_frontend-base,excepted_endpoints,0
lsu_frontend-base,exceptions,1
lsu_frontend-base,hold_slack_ns,0.001699
lsu_frontend-base,period_ns,1.111
lsu_frontend-base,power_mw,15.7624
lsu_frontend-base,setup_slack_ns,0.006878
lsu_frontend-base,synth_cells,39338
lsu_frontend-base,timed_endpoints,29264
lsu_frontend-base,wire_length_um,330954
lsu_slice-base,bench_bank_requests_per_cycle,32
lsu_slice-base,bench_first_request_cycles,7
lsu_slice-base,bench_instructions_per_cycle,1
lsu_slice-base,cell_area_um2,6001.1
lsu_slice-base,core_area_um2,16633.4
lsu_slice-base,die_area_um2,16753.5
lsu_slice-base,excepted_endpoints,0
lsu_slice-base,exceptions,1
lsu_slice-base,hold_slack_ns,-0.036962
lsu_slice-base,period_ns,1.111
lsu_slice-base,power_mw,32.9405
lsu_slice-base,setup_slack_ns,-0.437395
lsu_slice-base,synth_cells,30923
lsu_slice-base,timed_endpoints,30125
lsu_slice-base,wire_length_um,568095
