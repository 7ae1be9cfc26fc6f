# worst setup and hold slack of each clock at the slow and fast corners, in func or shift mode, from a final database
# and sign-off's extraction of it
#   STAGE_DB=6_final.odb STAGE_PARASITICS=<sign-off parasitics folder> TIMING_MODE=func|shift FLOW_DIR=<any> \
#       openroad -exit -no_init scripts/clock_slack.tcl
source [file join [file dirname [info script]] signoff_timing.tcl]
set mode $timing_mode
set clocks [expr {$mode eq "func" ? {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk} : {scan_clk}}]

# one line per clock and check, the worst path into that clock's endpoints
foreach clock $clocks {
    set row [list $mode $clock]
    foreach {delay corner} {max slow max fast min slow min fast} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack -group_path_count 1 -corner $corner]
        if {![llength $paths]} { error "clock_slack: no $delay path of $clock at $corner" }
        lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts "slack [join $row \t]"
}

# and every path of the mode, inputs and outputs on other clocks included
set row [list $mode all]
foreach {delay corner} {max slow max fast min slow min fast} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -corner $corner]
    lappend row [format %.3f [get_property [lindex $paths 0] slack]]
}
puts "slack [join $row \t]"
