# MODE
set smp_period 6.666
set mgmt_period 40.0

source constraints/common.sdc

# TEST INPUTS
# scan_en and test_mode are left free here, so that the back end also sees
# the shift paths and the reset bypass and repairs their hold. Both are
# static in every mode and reach both domains, so they start on clk_smp and
# a bound of one clk_smp period replaces the budget on either clock.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$smp_outside 0.0 $test_inputs
set_max_delay -ignore_clock_latency $smp_period -from $test_inputs
# No removal or hold check against a static input
set_false_path -hold -from $test_inputs
