# core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 20.0 [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 0.6 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks lane_clk$lane]
}

# apb clock
create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# functional mode
# scan_mode low selects the functional clock at all six clock muxes and lets the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the functional data input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports rf_gain_code*]

source /opt/signoff/sdc.tcl

# lane receivers
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival lane_clk$lane]
    set lane_inputs [get_ports [list lane_data$lane* lane_somf$lane]]
    set_input_delay {*}$outside -max 8.0 $lane_inputs
    set_input_delay {*}$outside -min 0.0 $lane_inputs
}

# channelizer and tuner
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 3.4 [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -max 4.1 [get_ports rf_gain_code*]
set_output_delay {*}$outside -min 0.0 [get_ports rf_gain_code*]

# apb
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside -max 12.5 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 11.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# test ports
# scan data carries nothing in functional mode. The chain ends are timed against core_clk at 40% of its period so
# that the first flops' scan inputs and the scan outputs stay constrained, and a chain end in another domain
# falls under that domain's crossing bound below.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# lane to core crossings
# each lane sends its Gray write pointer, its overflow flag and the buffer entries that the synchronized pointer
# releases. The bound replaces the single-cycle check that two asynchronous clocks cannot give.
foreach lane {0 1 2 3} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # no hold check across asynchronous clocks, only the bound above
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
}

# core to lane crossings
# the Gray read pointer is the only signal from the core into each lane domain.
foreach lane {0 1 2 3} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    # no hold check across asynchronous clocks, only the bound above
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# apb bridge crossings
# the request toggle with the held address, write flag and write data go to the core, and the acknowledge toggle
# with the held read data come back. Held words are stable while their toggle is in flight.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# no hold check across asynchronous clocks, only the bound above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# no hold check across asynchronous clocks, only the bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# reset inputs
# each reset gets a zero input delay on the clock of the domain it releases, only so that the synchronizer inputs
# it feeds count as constrained. The bound below replaces every clocked check from these ports, because the
# resets are asserted asynchronously and released through a synchronizer in each domain.
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0.0 [get_ports presetn]
foreach lane {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival lane_clk$lane] 0.0 [get_ports lane_rst_n$lane]
}
set reset_inputs [get_ports {core_rst_n presetn lane_rst_n*}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# on-chip variation
# 5% early and late on cells and nets, clock and data paths alike
set_timing_derate -early 0.95
set_timing_derate -late 1.05
