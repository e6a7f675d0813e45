source /opt/signoff/sdc.tcl

# the tester drives both clock ports in phase at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode holds test_mode and scan_en at 1, so every flop takes its scan input and the resets bypass
# their synchronizers.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# the tester holds the resets inactive while shifting.
set_case_analysis 1 [get_ports {rst_n presetn}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# scan ports, a quarter of the shift period each way
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set_input_delay {*}$core -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# functional ports, held by the tester, with the same quarter period
set core_in [get_ports {cam0_tdata* cam0_tvalid cam0_tuser cam0_tlast cam1_tdata* cam1_tvalid cam1_tuser cam1_tlast imu_data* imu_valid pts_tready}]
set core_out [get_ports {cam0_tready cam1_tready imu_ready pts_tdata* pts_tvalid pts_tlast}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
set apb_in [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# chain 7 passes from its clk flops to its pclk flops through a lockup latch, and no chain passes from pclk
# back to clk. The remaining paths from pclk to clk carry functional data, which gets the bound of a
# crossing as in func: one core period, 8.333 ns, or CORE_PERIOD for the grade pantin_cgp_140.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.333
}
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
