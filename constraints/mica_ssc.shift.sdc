set period_shift 10000.0

# grade settings
set grade_file build/platform/asap7/grade.tcl
if {[info exists ::env(GRADE_TCL)]} {
    set grade_file $::env(GRADE_TCL)
}
source $grade_file

# clocks
# The tester drives both clock pins from one 100 MHz source, so clk and pclk are timed together and
# a chain that passes from pclk to clk registers is held by its lockup latch.
create_clock -name clk -period $period_shift [get_ports clk]
create_clock -name pclk -period $period_shift [get_ports pclk]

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

# scan shift
set_case_analysis 1 [get_ports scan_en]   ;# every scan flop takes its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_mode] ;# reset synchronizers are bypassed so the tester owns both resets

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# scan chains, south edge
set_input_delay {*}$core -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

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

# In scan mode both resets reach their domains through the synchronizers' bypass, and the tester
# holds them steady while the chains shift. They are asynchronous inputs, bounded to one shift period
# with no hold or removal check.
set_max_delay -ignore_clock_latency $period_shift -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# register data pins by clock, synchronizer first stages included
set core_data [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == D"]
set apb_data [get_pins -of_objects [all_registers -clock pclk] -filter "lib_pin_name == D"]

# While the chains shift, every scan flop takes its chain input, so a functional path from one clock's
# registers to the other's D pins carries nothing that is kept. Such paths, and the synchronizer first
# stages that sample the other domain as in function mode, are bounded to one shift period with no
# hold check. The chain links between the domains end at SI pins and lockup latches and keep both.
set_max_delay -ignore_clock_latency $period_shift -from [get_clocks pclk] -to $core_data
set_max_delay -ignore_clock_latency $period_shift -from [get_clocks clk] -to $apb_data
set_false_path -hold -from [get_clocks pclk] -to $core_data
set_false_path -hold -from [get_clocks clk] -to $apb_data
