source /opt/signoff/sdc.tcl

# clocks. The core period is one variable for each level: 8.333 ns (120 MHz) for the base, the wear
# revision and change 1, and CORE_PERIOD = 7.142 (140 MHz) for the grade pantin_cgp_140
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.333
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds test_mode and scan_en at 0. The layout flow sets SCAN_PATHS_TIMED and leaves
# scan_en free instead, so that the shift paths between scan flops get hold repair and scan_en gets a tree.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SCAN_PATHS_TIMED)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {cam0_tready cam1_tready}]
set_load 0.050 [get_ports {pts_tdata* pts_tvalid pts_tlast}]
set_load 0.020 [get_ports {imu_ready prdata* pready pslverr scan_out*}]

# camera links on clk
set core [at_mean_arrival clk]
set camera_in [get_ports {cam0_tdata* cam0_tvalid cam0_tuser cam0_tlast cam1_tdata* cam1_tvalid cam1_tuser cam1_tlast}]
set camera_out [get_ports {cam0_tready cam1_tready}]
set_input_delay {*}$core -max 3.0 $camera_in
set_input_delay {*}$core -min 0.0 $camera_in
set_output_delay {*}$core -max 3.0 $camera_out
set_output_delay {*}$core -min 0.0 $camera_out

# point stream on clk
set_input_delay {*}$core -max 4.5 [get_ports pts_tready]
set_input_delay {*}$core -min 0.0 [get_ports pts_tready]
set_output_delay {*}$core -max 4.5 [get_ports {pts_tdata* pts_tvalid pts_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {pts_tdata* pts_tvalid pts_tlast}]

# imu link on clk
set_input_delay {*}$core -max 4.2 [get_ports {imu_data* imu_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {imu_data* imu_valid}]
set_output_delay {*}$core -max 4.2 [get_ports imu_ready]
set_output_delay {*}$core -min 0.0 [get_ports imu_ready]

# apb on pclk
set apb [at_mean_arrival pclk]
set apb_in [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_out [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 8.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan ports, and scan_en where the flow leaves it free
set_input_delay {*}$core -max 4.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
if {[info exists ::env(SCAN_PATHS_TIMED)]} {
    # no sign-off mode times scan_en at the core period (func holds it, shift runs at 40 ns), so a level
    # may give the flow a smaller delay, SCAN_ENABLE_DELAY, to keep repair off the enable tree
    if {[info exists ::env(SCAN_ENABLE_DELAY)]} {
        set scan_enable_delay $::env(SCAN_ENABLE_DELAY)
    } else {
        set scan_enable_delay 4.0
    }
    set_input_delay {*}$core -max $scan_enable_delay [get_ports scan_en]
    set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}

# the APB bridge hands requests and acknowledges between clk and pclk through two-flop synchronizers, with
# address and data held while the toggle crosses. Bound every crossing to one core period and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous and released through reset synchronizers in their own domain, so they
# get the same one-period bound and no hold check.
set_max_delay $core_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
