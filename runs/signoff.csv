name,figure,value
cov_slice,bench_cycles,11076
cov_slice,bench_power_from_ns,1325
cov_slice,bench_power_to_ns,2825
cov_slice,bench_probe_bits_per_cycle,4096
cov_slice,cell_area_um2,6691.94
cov_slice,core_area_um2,14605.2
cov_slice,die_area_um2,15668
cov_slice,excepted_endpoints,0
cov_slice,exceptions,2
cov_slice,hold_slack_ns,0.001806
cov_slice,period_ns,1
cov_slice,power_mw,90.127
cov_slice,setup_slack_ns,0.005038
cov_slice,synth_cells,38746
cov_slice,timed_endpoints,36564
cov_slice,wire_length_um,374730
savory_cov,bench_cycles,11076
savory_cov,bench_power_from_ns,1325
savory_cov,bench_power_to_ns,2825
savory_cov,bench_probe_bits_per_cycle,4096
savory_cov,cell_area_um2,2487.6
savory_cov,core_area_um2,153053
savory_cov,die_area_um2,153632
savory_cov,excepted_endpoints,340
savory_cov,exceptions,8
savory_cov,hold_slack_ns,0.015686
savory_cov,max_delays_ns,1
savory_cov,period_ns,1
savory_cov,power_mw,726.263
savory_cov,setup_slack_ns,0.016723
savory_cov,synth_cells,9031
savory_cov,timed_endpoints,20798
savory_cov,wire_length_um,250488
