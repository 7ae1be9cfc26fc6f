# test clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# scan_mode high selects scan_clk at all six clock muxes and holds the reset synchronizer outputs inactive.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports rf_gain_code*]

source /opt/signoff/sdc.tcl

# every port against the test clock, 40% of the period in and out
set outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in* scan_mode scan_en}]
set lane_inputs [get_ports {lane_clk* lane_rst_n* lane_data* lane_somf*}]
set core_inputs [get_ports {core_clk core_rst_n}]
set apb_inputs [get_ports {pclk presetn paddr* psel penable pwrite pwdata*}]
foreach inputs [list $test_inputs $lane_inputs $core_inputs $apb_inputs] {
    set_input_delay {*}$outside -max 16.0 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
}
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# on-chip variation
# 5% early and late on cells and nets, clock and data paths alike
set_timing_derate -early 0.95
set_timing_derate -late 1.05
