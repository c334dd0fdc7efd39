name,figure,value
echo_canceller,bench_adc_to_dac_cycles,3
echo_canceller,bench_reference_to_estimate_cycles,7
echo_canceller,bench_samples_per_cycle,2
echo_canceller,bench_update_interval_cycles,4096
echo_canceller,cell_area_um2,651110
echo_canceller,core_area_um2,2.72087e+06
echo_canceller,die_area_um2,2.84676e+06
echo_canceller,excepted_endpoints,18562
echo_canceller,exceptions,18
echo_canceller,hold_slack_ns,0.024528
echo_canceller,max_delays_ns,46.666
echo_canceller,period_ns,6.666
echo_canceller,power_mw,52.7199
echo_canceller,setup_slack_ns,0.055143
echo_canceller,synth_cells,45168
echo_canceller,timed_endpoints,42006
echo_canceller,wire_length_um,2.12731e+06
echo_canceller-rev1,bench_adc_to_dac_cycles,3
echo_canceller-rev1,bench_reference_to_estimate_cycles,7
echo_canceller-rev1,bench_samples_per_cycle,2
echo_canceller-rev1,bench_update_interval_cycles,4096
echo_canceller-rev1,cell_area_um2,651326
echo_canceller-rev1,core_area_um2,2.72087e+06
echo_canceller-rev1,die_area_um2,2.84676e+06
echo_canceller-rev1,eco_cells,27
echo_canceller-rev1,excepted_endpoints,18562
echo_canceller-rev1,exceptions,18
echo_canceller-rev1,hold_slack_ns,0.024468
echo_canceller-rev1,max_delays_ns,46.666
echo_canceller-rev1,period_ns,6.666
echo_canceller-rev1,power_mw,52.8009
echo_canceller-rev1,setup_slack_ns,0.056032
echo_canceller-rev1,synth_cells,45019
echo_canceller-rev1,timed_endpoints,42006
echo_canceller-rev1,wire_length_um,2.13053e+06
echo_canceller-rev2,bench_adc_to_dac_cycles,3
echo_canceller-rev2,bench_reference_to_estimate_cycles,7
echo_canceller-rev2,bench_samples_per_cycle,2
echo_canceller-rev2,bench_update_interval_cycles,4096
echo_canceller-rev2,cell_area_um2,652059
echo_canceller-rev2,core_area_um2,2.72087e+06
echo_canceller-rev2,die_area_um2,2.84676e+06
echo_canceller-rev2,eco_cells,151
echo_canceller-rev2,excepted_endpoints,18562
echo_canceller-rev2,exceptions,18
echo_canceller-rev2,hold_slack_ns,0.022695
echo_canceller-rev2,max_delays_ns,46.666
echo_canceller-rev2,period_ns,6.666
echo_canceller-rev2,power_mw,52.8116
echo_canceller-rev2,setup_slack_ns,0.027866
echo_canceller-rev2,synth_cells,45323
echo_canceller-rev2,timed_endpoints,42006
echo_canceller-rev2,wire_length_um,2.14072e+06
