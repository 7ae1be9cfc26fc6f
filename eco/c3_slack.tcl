source [file join [file dirname [info script]] .. flow settings.tcl]

# setup slack of the canceller's c3 stage at the slow corner, from a sign-off extraction
load_stage $::env(STAGE_DB)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $post_tree_constraints
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -late $derate_late -net_delay
read_spef -corner slow [glob $::env(STAGE_PARASITICS)/slow_*.spef]
read_spef -corner fast [glob $::env(STAGE_PARASITICS)/fast_*.spef]

foreach group {weight_i_full weight_q_full lead_i lead_q smooth_i smooth_q} {
    set pins [get_pins -quiet -hierarchical "*u_cw_canceller.${group}*/D"]
    if {![llength $pins]} {
        puts [format "%-14s no registers" $group]
        continue
    }
    set path [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1]
    set points [get_property $path points]
    puts [format "%-14s %3d registers  worst slack %.3f ns  %d cells from [get_full_name [get_property $path startpoint]]" \
        $group [llength $pins] [get_property $path slack] [expr {[llength $points] / 2}]]
}
