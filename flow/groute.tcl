source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/4_2_capture.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $post_tree_constraints

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_mux2_2}

# derates
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -late $derate_late -net_delay

# layers and capacity
# Metal2 and Metal3 lose more capacity than the upper layers, because the detailed router spends most of its time
# on crowded lower layers and the pins of the standard cells and SRAMs block much of them.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
# an extension of two gcells round each SRAM left clock leaves at the top of the upper histogram row with no
# capacity at all (19 overflows on the freeze netlist), so it is one gcell
set_macro_extension 1

# global route
# an overflowing design is written for inspection and the stage fails, so that it never reaches detailed routing.
set failed [catch {
    global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose
} message]
if {$failed} {
    write_db $flow_dir/5_1_grt_failed.odb
    error "global route: $message"
}

# repair with the global routes
# a two-pin net from the histogram channel to the logic above it detoured round the SRAM stack on a trial layout
# (323 fF where placement estimated about 50), so design rules and hold are repaired again with the routes'
# parasitics before detailed routing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_sram_input_hold $hold_margin none groute
insert_sram_diodes groute
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement {200 60}
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# timing at global route
estimate_parasitics -global_routing
set report [open $flow_dir/reports/5_1_grt_timing.rpt w]
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk} {
    set setup [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
    set setup [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}]
    set hold {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_group $clock -path_delay min -sort_by_slack -group_path_count 1 -corner $corner]
        lappend hold [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $report [format "%-10s setup WNS %8s ns (slow)   hold WNS %8s ns (slow) %8s ns (fast)" $clock $setup {*}$hold]
}
puts $report [format "worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns" [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
close $report
report_checks -path_delay max -corner slow -group_path_count 3 > $flow_dir/reports/5_1_grt_setup_paths.rpt

write_db $flow_dir/5_1_grt.odb
