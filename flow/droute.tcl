source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter 64 \
    -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt

# the database is written before extraction, which drops the router's patches.
write_db $flow_dir/5_2_route.odb

# parasitics for the later stages
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_2_route.spef
read_spef $flow_dir/5_2_route.spef

# timing after routing
set report [open $flow_dir/reports/5_2_route_timing.rpt w]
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
report_checks -path_delay max -corner slow -group_path_count 3 > $flow_dir/reports/5_2_route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $flow_dir/reports/5_2_route_hold_paths.rpt
