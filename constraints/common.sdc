# CLOCKS
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 0.2 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

create_clock -name clk_mgmt -period $mgmt_period [get_ports clk_mgmt]
set_clock_uncertainty 1.0 [get_clocks clk_mgmt]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]              ;# 10 fF
set_max_fanout 8 [current_design]

# Port delays count from the mean register clock arrival once the tree exists
source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set mgmt_outside [at_mean_arrival clk_mgmt]

# CONVERTER PORTS
# Outside their own modes the converter and AGC ports get at least a quarter
# of the period, the share that scan ports have in shift.
set smp_quarter [expr {$smp_period / 4.0}]
set adc_ports [get_ports {dn_adc_data[*] up_adc_data[*]}]
set_input_delay {*}$smp_outside -max [expr {max(2.5, $smp_quarter)}] $adc_ports
set_input_delay {*}$smp_outside -min 0.0 $adc_ports

set dac_ports [get_ports {dn_dac_data[*] up_dac_data[*]}]
set_output_delay {*}$smp_outside -max [expr {max(2.9, $smp_quarter)}] $dac_ports
set_output_delay {*}$smp_outside -min 0.0 $dac_ports

# AGC
set agc_ports [get_ports {agc_gain[*]}]
set_input_delay {*}$smp_outside -max [expr {max(3.6, $smp_quarter)}] $agc_ports
set_input_delay {*}$smp_outside -min 0.0 $agc_ports

# CONFIGURATION STREAMS
set cfg_inputs [get_ports {cfg_rx_data[*] cfg_rx_valid cfg_tx_ready}]
set_input_delay {*}$mgmt_outside -max 20.0 $cfg_inputs
set_input_delay {*}$mgmt_outside -min 0.0 $cfg_inputs

set cfg_outputs [get_ports {cfg_rx_ready cfg_tx_data[*] cfg_tx_valid}]
set_output_delay {*}$mgmt_outside -max 20.0 $cfg_outputs
set_output_delay {*}$mgmt_outside -min 0.0 $cfg_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk_smp and chain 7 on clk_mgmt.
set smp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set smp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$smp_outside -max $smp_quarter $smp_scan_in
set_input_delay {*}$smp_outside -min 0.0 $smp_scan_in
set_output_delay {*}$smp_outside -max $smp_quarter $smp_scan_out
set_output_delay {*}$smp_outside -min 0.0 $smp_scan_out

set mgmt_quarter [expr {$mgmt_period / 4.0}]
set_input_delay {*}$mgmt_outside -max $mgmt_quarter [get_ports {scan_in[7]}]
set_input_delay {*}$mgmt_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$mgmt_outside -max $mgmt_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$mgmt_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets assert asynchronously. In functional modes they reach only the
# two flops of their synchronizer, and with test_mode set they reach every
# flop of their domain, so the port gets a bound of one period of its own
# clock instead of a budget.
set_max_delay -ignore_clock_latency $smp_period -from [get_ports rst_smp_n]
# Removal against an asynchronous pin has no clock to count from
set_false_path -hold -from [get_ports rst_smp_n]
# Same bound for the clk_mgmt reset
set_max_delay -ignore_clock_latency $mgmt_period -from [get_ports rst_mgmt_n]
# Same reason as for rst_smp_n
set_false_path -hold -from [get_ports rst_mgmt_n]

# CLOCK DOMAIN CROSSINGS
# Apart from the resets, the bridge is the only crossing. Each level passes a
# two-flop synchronizer, and the payload behind it is copied only after the
# synchronized level rises, while the source side holds it. One functional
# clk_smp period therefore bounds every crossing wire, and hold between the
# asynchronous clocks has no meaning.
set crossing_bound 6.666

# Request level into the first stage of its clk_smp synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mgmt] -to [get_pins {u_bridge_smp.u_sync_request.stage1*/D}]
# Hold across asynchronous clocks, as above
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_pins {u_bridge_smp.u_sync_request.stage1*/D}]

# Request payload, held in clk_mgmt while the request is high, into its clk_smp copy
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_mgmt] -to [get_pins {u_bridge_smp.copy_*/D}]
# Hold across asynchronous clocks, as above
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_pins {u_bridge_smp.copy_*/D}]

# Acknowledge and ready levels into the first stages of their clk_mgmt synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_smp] -to [get_pins {u_bridge_mgmt.u_sync_acknowledge.stage1*/D u_bridge_mgmt.u_sync_ready.stage1*/D}]
# Hold across asynchronous clocks, as above
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins {u_bridge_mgmt.u_sync_acknowledge.stage1*/D u_bridge_mgmt.u_sync_ready.stage1*/D}]

# Reply payload, held in clk_smp while the acknowledge is high, into its clk_mgmt copy
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_smp] -to [get_pins {u_bridge_mgmt.reply_*_copy*/D}]
# Hold across asynchronous clocks, as above
set_false_path -hold -from [get_clocks clk_smp] -to [get_pins {u_bridge_mgmt.reply_*_copy*/D}]
