source flow/load.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage $::env(FLOW_RESULTS)/3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# COPIED REGISTERS
# Each register that the floorplan stage copied for the other direction
# moves to the centre of its loads, where its wires are short. Its data
# input comes from the far side, but only a crossing bound or a full period
# of relaxed logic lies before it.
set block [ord::get_db_block]
set moved_copies 0
foreach inst [$block getInsts] {
    if {[odb::dbStringProperty_find $inst duplicate_of] eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        incr moved_copies
    }
}
puts "Copied registers moved to their loads: $moved_copies"

# SPARE CELLS
# Clusters for changes in metal only, made once the design has its places
# and before the chains are stitched, so that the spare flops join them.
spare_insert $block

# SCAN CHAINS
stitch_scan_chains $::env(FLOW_REPORTS)/scan_chains.txt

# SRAM INPUT BUFFERS
# Every SRAM input that logic drives gets its own buffer beside the pin, in
# the macro's register band or channel. The gates that select address and
# data otherwise drive the pin from wherever the placer put them, and in
# run 009 one such address net ran 64 um and slewed 0.6005 ns against the
# macro's 0.5952 ns. The short net from buffer to pin is kept out of later
# repair, so that no hold delay cell lands between them.
set dbu [$block getDefUnits]
set pin_offset 6.0            ;# clear of the row-height blockage at the pin edge
set sram_input_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set side [expr {2 * $y < [$box yMin] + [$box yMax] ? -$pin_offset : $pin_offset}]
        incr sram_input_buffers
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -buffer_name sram_input_$sram_input_buffers -net_name sram_input_net_$sram_input_buffers \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $side}]]
        set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
}
puts "Buffers beside SRAM inputs: $sram_input_buffers"
if {!$sram_input_buffers} {
    error "no SRAM input buffered"
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
spare_restore $block

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
spare_fix $block

# SUPPLIES AND CONSTRAINTS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "constraints leave paths untimed"
}
write_db $::env(FLOW_RESULTS)/4_place.odb

# TIMING
# Slow corner, flow constraints with 5% OCV and 200 ps setup uncertainty
estimate_parasitics -placement
set report [open $::env(FLOW_REPORTS)/4_place_timing.rpt w]
puts $report [format "WNS %.3f ns, TNS %.1f ns at the slow corner" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts $report [format "Slew and capacitance violations: %d, %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Worst path into each pipeline stage, named by its registers' data pins
set stages {
    "ADC input register"        {*.u_sub.adc_pair*/D}
    "mid-die register"          {*.u_align.mid_pair*/D}
    "alignment delay line"      {*.u_align.delay_line*/D}
    "arrival register (tap 0)"  {*.u_align.arrival_pair*/D}
    "FIR tap line"              {*.u_fir.tap_line*/D}
    "multiply register"         {*.u_fir.*product*/D}
    "tree 1 register"           {*.u_fir.*tree_pair*/D}
    "tree 2 register (sum)"     {*.u_fir.*total_*/D}
    "subtract register"         {*.u_sub.residual_pair*/D *.u_sub.saturated_pair*/D}
    "DAC output register"       {*.u_sub.dac_pair*/D}
    "DAC ports"                 {dn_dac_data* up_dac_data*}
    "capture"                   {*.u_capture.*/D}
    "correlator"                {*.u_corr.*/D}
    "update engine"             {*.u_update.*/D}
    "coefficient banks"         {*.u_coef.*/D}
    "SRAM inputs"               {*.u_macro/A_*}
    "SRAM read registers"       {*.u_capture.read_word*/D *.u_coef.ram*_data*/D}
    "register file"             {u_regs.*/D}
    "bridge"                    {u_bridge_*/D}
    "packet engine"             {u_packet.*/D}
    "asynchronous resets"       {*/RESET_B}
}
foreach {stage patterns} $stages {
    set endpoints [concat [get_pins -quiet $patterns] [get_ports -quiet $patterns]]
    if {![llength $endpoints]} {
        puts $report [format "%-26s nothing matches %s" $stage $patterns]
        continue
    }
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to $endpoints -sort_by_slack] 0]
    if {$path eq ""} {
        puts $report [format "%-26s unconstrained" $stage]
        continue
    }
    puts $report [format "%-26s %8.3f  %s -> %s" $stage [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# The fanout count of sta crashes here, so fanout is only listed
report_check_types -max_fanout -violators >> $::env(FLOW_REPORTS)/4_place_timing.rpt

set details $::env(FLOW_REPORTS)/4_place_stages.rpt
close [open $details w]
foreach {stage patterns} $stages {
    set endpoints [concat [get_pins -quiet $patterns] [get_ports -quiet $patterns]]
    if {[llength $endpoints]} {
        report_checks -path_delay max -scenes slow -to $endpoints -fields {slew cap fanout} >> $details
    }
}
