name,figure,value
echo_canceller,bench_adc_to_dac_cycles,3
echo_canceller,bench_reference_to_estimate_cycles,7
echo_canceller,bench_samples_per_cycle,2
echo_canceller,bench_update_interval_cycles,4096
echo_canceller,cell_area_um2,646638
echo_canceller,core_area_um2,2.72087e+06
echo_canceller,die_area_um2,2.84676e+06
echo_canceller,excepted_endpoints,17782
echo_canceller,exceptions,18
echo_canceller,hold_slack_ns,0.033446
echo_canceller,max_delays_ns,47.142
echo_canceller,period_ns,7.142
echo_canceller,power_mw,54.6863
echo_canceller,setup_slack_ns,0.054465
echo_canceller,synth_cells,44941
echo_canceller,timed_endpoints,41210
echo_canceller,wire_length_um,2.08416e+06
echo_canceller-rev1,bench_adc_to_dac_cycles,3
echo_canceller-rev1,bench_reference_to_estimate_cycles,7
echo_canceller-rev1,bench_samples_per_cycle,2
echo_canceller-rev1,bench_update_interval_cycles,4096
echo_canceller-rev1,cell_area_um2,646786
echo_canceller-rev1,core_area_um2,2.72087e+06
echo_canceller-rev1,die_area_um2,2.84676e+06
echo_canceller-rev1,eco_cells,20
echo_canceller-rev1,excepted_endpoints,17782
echo_canceller-rev1,exceptions,18
echo_canceller-rev1,hold_slack_ns,0.032914
echo_canceller-rev1,max_delays_ns,47.142
echo_canceller-rev1,period_ns,7.142
echo_canceller-rev1,power_mw,54.7653
echo_canceller-rev1,setup_slack_ns,0.059322
echo_canceller-rev1,synth_cells,44966
echo_canceller-rev1,timed_endpoints,41210
echo_canceller-rev1,wire_length_um,2.08842e+06
echo_canceller-rev2,bench_adc_to_dac_cycles,3
echo_canceller-rev2,bench_reference_to_estimate_cycles,7
echo_canceller-rev2,bench_samples_per_cycle,2
echo_canceller-rev2,bench_update_interval_cycles,4096
echo_canceller-rev2,cell_area_um2,647394
echo_canceller-rev2,core_area_um2,2.72087e+06
echo_canceller-rev2,die_area_um2,2.84676e+06
echo_canceller-rev2,eco_cells,140
echo_canceller-rev2,excepted_endpoints,17782
echo_canceller-rev2,exceptions,18
echo_canceller-rev2,hold_slack_ns,0.033084
echo_canceller-rev2,max_delays_ns,47.142
echo_canceller-rev2,period_ns,7.142
echo_canceller-rev2,power_mw,54.7738
echo_canceller-rev2,setup_slack_ns,0.052833
echo_canceller-rev2,synth_cells,45031
echo_canceller-rev2,timed_endpoints,41210
echo_canceller-rev2,wire_length_um,2.09783e+06
