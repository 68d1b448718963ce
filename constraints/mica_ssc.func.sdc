set period_core 954.6
set period_apb 10000.0

# grade settings
set grade_file build/platform/asap7/grade.tcl
if {[info exists ::env(GRADE_TCL)]} {
    set grade_file $::env(GRADE_TCL)
}
source $grade_file

# clocks
create_clock -name clk -period $period_core [get_ports clk]
create_clock -name pclk -period $period_apb [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation and aging
# The aging derate is meant for setup, but a late derate also slows the capture clock of a hold
# check, which leaves hold a little pessimistic.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -late -cell_delay [expr {1.05 * (1.0 + $grade_aging_late_cell_derate)}]

# memories with a typical view only
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay [expr {1.10 * (1.0 + $grade_aging_late_cell_derate)}] $typical_only

# transition limits
set_max_transition $grade_max_transition_data_ps [current_design]
set_max_transition -clock_path $grade_max_transition_clock_ps [all_clocks]

# scan is idle in functional mode
set_case_analysis 0 [get_ports scan_en]   ;# chains are stitched but never shift here
set_case_analysis 0 [get_ports scan_mode] ;# reset synchronizers are in the path, not bypassed

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# sample input, west edge
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max 380 $samples
set_input_delay {*}$core -min 0 $samples

# parameter stream, north edge
set stream_in [get_ports {prm_valid prm_first prm_last prm_data[*]}]
set_input_delay {*}$core -max 475 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 475 [get_ports prm_ready]
set_output_delay {*}$core -min 0 [get_ports prm_ready]

# residual output, east edge
set residuals [get_ports {res_valid res_i[*] res_q[*]}]
set_output_delay {*}$core -max 430 $residuals
set_output_delay {*}$core -min 0 $residuals

# apb, north edge
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan ports, south edge
# A chain may start and end in either clock domain, so the scan ports are timed against both clocks.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 380 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_input_delay {*}$apb -max 380 -add_delay $scan_in
set_input_delay {*}$apb -min 0 -add_delay $scan_in
set_output_delay {*}$core -max 430 $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_output_delay {*}$apb -max 430 -add_delay $scan_out
set_output_delay {*}$apb -min 0 -add_delay $scan_out

# Both resets are asserted asynchronously and released through their two-flop synchronizers, so they
# are bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency $period_core -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. A path between them ends in a synchronizer first stage or in a
# register that a synchronized handshake loads only while its data are held, so it is bounded to one
# core period and has no hold check.
set_max_delay -ignore_clock_latency $period_core -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $period_core -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
