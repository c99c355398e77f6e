# UNITS
# Every figure here is in ps and fF. A session that reads the memory Liberty
# ahead of the cell libraries takes its ns and pF, so stop rather than time
# every path a thousand times too loose.
if {[format %.0e [sta::time_ui_sta 1]] ne "1e-12" || [format %.0e [sta::capacitance_ui_sta 1]] ne "1e-15"} {
    error "constraints need ps and fF: read the ASAP7 cell Liberty before the fakeram Liberty"
}

# CLOCKS
# The tester drives one 100 MHz scan clock into both clock pins, so clk and
# cfg_clk are timed as related clocks of the same period and phase. Chains
# that change domain do so through lockup latches, which these paths check.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode is held high for the whole test. It bypasses both reset
# synchronizers, so the tester drives the resets as ordinary inputs.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high through the shift. It selects the scan input of every
# scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# CLK PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set core_in [get_ports {rst_n smp_valid smp_data[*] ctl_commit ctl_capture ft_in_valid ft_in_data[*] scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_clock -max 2000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in

set core_out [get_ports {dec_valid dec_symbol[*] dec_soft[*] ft_out_valid ft_out_data[*] scan_out[*]}]
set_output_delay {*}$core_clock -max 2000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# CFG_CLK PORTS
set config_clock [at_mean_arrival cfg_clk]

# Scan stitching starts chain 2 with the cfg_clk flops, so scan_in[2] is
# launched against the clock that captures it.
set config_in [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[2]}]
set_input_delay {*}$config_clock -max 2000 $config_in
set_input_delay {*}$config_clock -min 0 $config_in

set config_out [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$config_clock -max 2000 $config_out
set_output_delay {*}$config_clock -min 0 $config_out
