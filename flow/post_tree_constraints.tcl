# lane inputs against the port edge
# the receivers launch lane data with the recovered clock at the port, and the input registers see that edge about
# 2.4 ns later through the tree. The port budget counts from the mean register arrival and hides that, so hold
# repair also gets the data's earliest change at 0 ns from the lane_clkN port edge, which puts about 3 ns of delay
# on every lane input. Used by the flow only, after the tree is built.
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -min 0.0 -add_delay [get_ports [list lane_data$lane* lane_somf$lane]]
}
