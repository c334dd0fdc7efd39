# MODE
set smp_period 6.666
set mgmt_period 40.0

# Functional operation holds both test inputs low
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
