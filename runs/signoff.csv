name,figure,value
echo_canceller,bench_adc_to_dac_cycles,3
echo_canceller,bench_reference_to_estimate_cycles,7
echo_canceller,bench_samples_per_cycle,2
echo_canceller,bench_update_interval_cycles,4096
echo_canceller,cell_area_um2,663466
echo_canceller,core_area_um2,2.72087e+06
echo_canceller,die_area_um2,2.84676e+06
echo_canceller,excepted_endpoints,18582
echo_canceller,exceptions,18
echo_canceller,hold_slack_ns,0.032698
echo_canceller,max_delays_ns,46.666
echo_canceller,period_ns,6.666
echo_canceller,power_mw,53.655
echo_canceller,setup_slack_ns,0.063225
echo_canceller,synth_cells,45190
echo_canceller,timed_endpoints,42316
echo_canceller,wire_length_um,2.17246e+06
echo_canceller-rev1,bench_adc_to_dac_cycles,3
echo_canceller-rev1,bench_reference_to_estimate_cycles,7
echo_canceller-rev1,bench_samples_per_cycle,2
echo_canceller-rev1,bench_update_interval_cycles,4096
echo_canceller-rev1,cell_area_um2,663669
echo_canceller-rev1,core_area_um2,2.72087e+06
echo_canceller-rev1,die_area_um2,2.84676e+06
echo_canceller-rev1,eco_cells,28
echo_canceller-rev1,excepted_endpoints,18582
echo_canceller-rev1,exceptions,18
echo_canceller-rev1,hold_slack_ns,0.032637
echo_canceller-rev1,max_delays_ns,46.666
echo_canceller-rev1,period_ns,6.666
echo_canceller-rev1,power_mw,53.7317
echo_canceller-rev1,setup_slack_ns,0.063245
echo_canceller-rev1,synth_cells,45162
echo_canceller-rev1,timed_endpoints,42316
echo_canceller-rev1,wire_length_um,2.1758e+06
echo_canceller-rev2,bench_adc_to_dac_cycles,3
echo_canceller-rev2,bench_reference_to_estimate_cycles,7
echo_canceller-rev2,bench_samples_per_cycle,2
echo_canceller-rev2,bench_update_interval_cycles,4096
echo_canceller-rev2,cell_area_um2,664482
echo_canceller-rev2,core_area_um2,2.72087e+06
echo_canceller-rev2,die_area_um2,2.84676e+06
echo_canceller-rev2,eco_cells,159
echo_canceller-rev2,excepted_endpoints,18582
echo_canceller-rev2,exceptions,18
echo_canceller-rev2,hold_slack_ns,0.031224
echo_canceller-rev2,max_delays_ns,46.666
echo_canceller-rev2,period_ns,6.666
echo_canceller-rev2,power_mw,53.7392
echo_canceller-rev2,setup_slack_ns,0.003393
echo_canceller-rev2,synth_cells,45207
echo_canceller-rev2,timed_endpoints,42316
echo_canceller-rev2,wire_length_um,2.18838e+06
echo_canceller-rev3,bench_adc_to_dac_cycles,3
echo_canceller-rev3,bench_reference_to_estimate_cycles,7
echo_canceller-rev3,bench_samples_per_cycle,2
echo_canceller-rev3,bench_update_interval_cycles,4096
echo_canceller-rev3,cell_area_um2,664410
echo_canceller-rev3,core_area_um2,2.72087e+06
echo_canceller-rev3,die_area_um2,2.84676e+06
echo_canceller-rev3,eco_cells,0
echo_canceller-rev3,excepted_endpoints,18598
echo_canceller-rev3,exceptions,18
echo_canceller-rev3,hold_slack_ns,0.031172
echo_canceller-rev3,max_delays_ns,46.666
echo_canceller-rev3,period_ns,6.666
echo_canceller-rev3,power_mw,53.5393
echo_canceller-rev3,setup_slack_ns,-0.345407
echo_canceller-rev3,synth_cells,44959
echo_canceller-rev3,timed_endpoints,42296
echo_canceller-rev3,wire_length_um,2.18972e+06
