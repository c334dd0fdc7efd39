# MODE
set smp_period 6.666
set mgmt_period 40.0

# Scan capture at the functional periods, flops on their functional inputs
set_case_analysis 0 [get_ports scan_en]
# Resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
