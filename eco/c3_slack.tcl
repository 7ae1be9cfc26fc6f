source [file join [file dirname [info script]] .. scripts signoff_timing.tcl]

# setup slack of register groups at the slow corner, from a sign-off extraction: by default the canceller's c3 stage
# (release 1.1); SLACK_PINS (a format with one %s for the group) and SLACK_GROUPS name others
set pin_format [expr {[info exists ::env(SLACK_PINS)] ? $::env(SLACK_PINS) : "*u_cw_canceller.%s*/D"}]
set groups [expr {[info exists ::env(SLACK_GROUPS)] ? $::env(SLACK_GROUPS) : "weight_i_full weight_q_full lead_i lead_q smooth_i smooth_q"}]
foreach group $groups {
    set pins [get_pins -quiet -hierarchical [format $pin_format $group]]
    if {![llength $pins]} {
        puts [format "%-14s no registers" $group]
        continue
    }
    set path [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1]
    set points [get_property $path points]
    puts [format "%-14s %3d registers  worst slack %.3f ns  %d cells from [get_full_name [get_property $path startpoint]]" \
        $group [llength $pins] [get_property $path slack] [expr {[llength $points] / 2}]]
}
