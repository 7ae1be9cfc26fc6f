# worst setup and hold slack of each clock at the slow and fast corners, in func or shift mode, from a final database
# and sign-off's extraction of it
#   STAGE_DB=6_final.odb STAGE_PARASITICS=<sign-off parasitics folder> SLACK_MODE=func|shift FLOW_DIR=<any> \
#       openroad -exit -no_init scripts/clock_slack.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach variable {STAGE_DB STAGE_PARASITICS SLACK_MODE} {
    if {![info exists ::env($variable)]} { error "clock_slack: $variable is not set" }
}
set mode $::env(SLACK_MODE)
load_stage $::env(STAGE_DB)
set ::clock_tree_built 1
switch $mode {
    func {
        read_constraints $func_sdc
        set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
    }
    shift {
        read_constraints $shift_sdc
        set clocks {scan_clk}
    }
    default { error "clock_slack: SLACK_MODE must be func or shift" }
}
set_propagated_clock [all_clocks]
if {$mode eq "func"} { source $post_tree_constraints }
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -late $derate_late -net_delay
foreach corner {slow fast} {
    set spef [glob -nocomplain $::env(STAGE_PARASITICS)/${corner}_*.spef]
    if {[llength $spef] != 1} { error "clock_slack: no single $corner SPEF in $::env(STAGE_PARASITICS)" }
    read_spef -corner $corner $spef
}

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
