name,figure,value
echo_canceller,bench_adc_to_dac_cycles,3
echo_canceller,bench_reference_to_estimate_cycles,7
echo_canceller,bench_samples_per_cycle,2
echo_canceller,bench_update_interval_cycles,4096
echo_canceller,cell_area_um2,663452
echo_canceller,core_area_um2,2.72087e+06
echo_canceller,die_area_um2,2.84676e+06
echo_canceller,excepted_endpoints,18566
echo_canceller,exceptions,18
echo_canceller,hold_slack_ns,0.032165
echo_canceller,max_delays_ns,46.666
echo_canceller,period_ns,6.666
echo_canceller,power_mw,53.439
echo_canceller,setup_slack_ns,0.182973
echo_canceller,synth_cells,45168
echo_canceller,timed_endpoints,42248
echo_canceller,wire_length_um,2.16249e+06
echo_canceller-rev1,bench_adc_to_dac_cycles,3
echo_canceller-rev1,bench_reference_to_estimate_cycles,7
echo_canceller-rev1,bench_samples_per_cycle,2
echo_canceller-rev1,bench_update_interval_cycles,4096
echo_canceller-rev1,cell_area_um2,663660
echo_canceller-rev1,core_area_um2,2.72087e+06
echo_canceller-rev1,die_area_um2,2.84676e+06
echo_canceller-rev1,eco_cells,25
echo_canceller-rev1,excepted_endpoints,18566
echo_canceller-rev1,exceptions,18
echo_canceller-rev1,hold_slack_ns,0.031259
echo_canceller-rev1,max_delays_ns,46.666
echo_canceller-rev1,period_ns,6.666
echo_canceller-rev1,power_mw,53.5207
echo_canceller-rev1,setup_slack_ns,0.150949
echo_canceller-rev1,synth_cells,45019
echo_canceller-rev1,timed_endpoints,42248
echo_canceller-rev1,wire_length_um,2.16574e+06
echo_canceller-rev2,bench_adc_to_dac_cycles,3
echo_canceller-rev2,bench_reference_to_estimate_cycles,7
echo_canceller-rev2,bench_samples_per_cycle,2
echo_canceller-rev2,bench_update_interval_cycles,4096
echo_canceller-rev2,cell_area_um2,664410
echo_canceller-rev2,core_area_um2,2.72087e+06
echo_canceller-rev2,die_area_um2,2.84676e+06
echo_canceller-rev2,eco_cells,151
echo_canceller-rev2,excepted_endpoints,18566
echo_canceller-rev2,exceptions,18
echo_canceller-rev2,hold_slack_ns,0.03166
echo_canceller-rev2,max_delays_ns,46.666
echo_canceller-rev2,period_ns,6.666
echo_canceller-rev2,power_mw,53.5292
echo_canceller-rev2,setup_slack_ns,0.150951
echo_canceller-rev2,synth_cells,45323
echo_canceller-rev2,timed_endpoints,42248
echo_canceller-rev2,wire_length_um,2.17595e+06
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
