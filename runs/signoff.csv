name,figure,value
tqr_slice,bench_loop_cycles,20
tqr_slice,bench_update_cycles,553
tqr_slice,cell_area_um2,3479.18
tqr_slice,core_area_um2,5393.67
tqr_slice,die_area_um2,5655.16
tqr_slice,excepted_endpoints,0
tqr_slice,exceptions,2
tqr_slice,hold_slack_ns,0.010805
tqr_slice,period_ns,1.111
tqr_slice,power_mw,2.97412
tqr_slice,setup_slack_ns,0.037377
tqr_slice,synth_cells,18595
tqr_slice,timed_endpoints,18170
tqr_slice,wire_length_um,173892
