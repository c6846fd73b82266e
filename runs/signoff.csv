name,figure,value
tqr_engine,bench_loop_cycles,20
tqr_engine,bench_update_cycles,553
tqr_engine,cell_area_um2,9880.03
tqr_engine,core_area_um2,59463.1
tqr_engine,die_area_um2,105399
tqr_engine,excepted_endpoints,0
tqr_engine,exceptions,1
tqr_engine,hold_slack_ns,0.012328
tqr_engine,period_ns,1.111
tqr_engine,power_mw,104.681
tqr_engine,setup_slack_ns,0.194223
tqr_engine,synth_cells,48799
tqr_engine,timed_endpoints,64846
tqr_engine,wire_length_um,1.46182e+06
tqr_engine-busy,bench_loop_cycles,20
tqr_engine-busy,bench_update_cycles,553
tqr_engine-busy,cell_area_um2,10895.9
tqr_engine-busy,core_area_um2,59463.1
tqr_engine-busy,die_area_um2,105399
tqr_engine-busy,excepted_endpoints,0
tqr_engine-busy,exceptions,2
tqr_engine-busy,hold_slack_ns,0.012587
tqr_engine-busy,period_ns,1.111
tqr_engine-busy,power_mw,103.618
tqr_engine-busy,setup_slack_ns,0.044472
tqr_engine-busy,synth_cells,47192
tqr_engine-busy,timed_endpoints,53676
tqr_engine-busy,wire_length_um,1.52671e+06
tqr_engine_1000,bench_loop_cycles,20
tqr_engine_1000,bench_update_cycles,553
tqr_engine_1000,cell_area_um2,9880.03
tqr_engine_1000,core_area_um2,59463.1
tqr_engine_1000,die_area_um2,105399
tqr_engine_1000,excepted_endpoints,0
tqr_engine_1000,exceptions,1
tqr_engine_1000,hold_slack_ns,0.012328
tqr_engine_1000,period_ns,1
tqr_engine_1000,power_mw,116.245
tqr_engine_1000,setup_slack_ns,0.083223
tqr_engine_1000,synth_cells,48799
tqr_engine_1000,timed_endpoints,64846
tqr_engine_1000,wire_length_um,1.46182e+06
tqr_slice,bench_loop_cycles,20
tqr_slice,bench_update_cycles,553
tqr_slice,cell_area_um2,3563.59
tqr_slice,core_area_um2,5393.67
tqr_slice,die_area_um2,5655.16
tqr_slice,excepted_endpoints,0
tqr_slice,exceptions,1
tqr_slice,hold_slack_ns,0.012015
tqr_slice,period_ns,1.111
tqr_slice,power_mw,2.89029
tqr_slice,setup_slack_ns,0.154161
tqr_slice,synth_cells,19104
tqr_slice,timed_endpoints,22604
tqr_slice,wire_length_um,172996
tqr_slice_1000,bench_loop_cycles,20
tqr_slice_1000,bench_update_cycles,553
tqr_slice_1000,cell_area_um2,3563.59
tqr_slice_1000,core_area_um2,5393.67
tqr_slice_1000,die_area_um2,5655.16
tqr_slice_1000,excepted_endpoints,0
tqr_slice_1000,exceptions,1
tqr_slice_1000,hold_slack_ns,0.012015
tqr_slice_1000,period_ns,1
tqr_slice_1000,power_mw,3.21257
tqr_slice_1000,setup_slack_ns,0.043161
tqr_slice_1000,synth_cells,19104
tqr_slice_1000,timed_endpoints,22604
tqr_slice_1000,wire_length_um,172996
