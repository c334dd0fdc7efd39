name,figure,value
echo_canceller,bench_adc_to_dac_cycles,3
echo_canceller,bench_reference_to_estimate_cycles,7
echo_canceller,bench_samples_per_cycle,2
echo_canceller,bench_update_interval_cycles,4096
echo_canceller,cell_area_um2,657252
echo_canceller,core_area_um2,2.72087e+06
echo_canceller,die_area_um2,2.84676e+06
echo_canceller,excepted_endpoints,18606
echo_canceller,exceptions,18
echo_canceller,hold_slack_ns,0.033355
echo_canceller,max_delays_ns,46.666
echo_canceller,period_ns,6.666
echo_canceller,power_mw,59.9672
echo_canceller,setup_slack_ns,0.087793
echo_canceller,synth_cells,44941
echo_canceller,timed_endpoints,41968
echo_canceller,wire_length_um,2.1034e+06
echo_canceller-rev1,bench_adc_to_dac_cycles,3
echo_canceller-rev1,bench_reference_to_estimate_cycles,7
echo_canceller-rev1,bench_samples_per_cycle,2
echo_canceller-rev1,bench_update_interval_cycles,4096
echo_canceller-rev1,cell_area_um2,657422
echo_canceller-rev1,core_area_um2,2.72087e+06
echo_canceller-rev1,die_area_um2,2.84676e+06
echo_canceller-rev1,eco_cells,20
echo_canceller-rev1,excepted_endpoints,18606
echo_canceller-rev1,exceptions,18
echo_canceller-rev1,hold_slack_ns,0.033384
echo_canceller-rev1,max_delays_ns,46.666
echo_canceller-rev1,period_ns,6.666
echo_canceller-rev1,power_mw,60.0502
echo_canceller-rev1,setup_slack_ns,0.067613
echo_canceller-rev1,synth_cells,44966
echo_canceller-rev1,timed_endpoints,41968
echo_canceller-rev1,wire_length_um,2.10698e+06
echo_canceller-rev2,bench_adc_to_dac_cycles,3
echo_canceller-rev2,bench_reference_to_estimate_cycles,7
echo_canceller-rev2,bench_samples_per_cycle,2
echo_canceller-rev2,bench_update_interval_cycles,4096
echo_canceller-rev2,cell_area_um2,658014
echo_canceller-rev2,core_area_um2,2.72087e+06
echo_canceller-rev2,die_area_um2,2.84676e+06
echo_canceller-rev2,eco_cells,139
echo_canceller-rev2,excepted_endpoints,18606
echo_canceller-rev2,exceptions,18
echo_canceller-rev2,hold_slack_ns,0.033495
echo_canceller-rev2,max_delays_ns,46.666
echo_canceller-rev2,period_ns,6.666
echo_canceller-rev2,power_mw,60.0644
echo_canceller-rev2,setup_slack_ns,0.06598
echo_canceller-rev2,synth_cells,45031
echo_canceller-rev2,timed_endpoints,41968
echo_canceller-rev2,wire_length_um,2.11693e+06
