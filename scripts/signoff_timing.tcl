# a final database timed as sign-off times it: the mode's constraints, propagated clocks, the 5% OCV derates and
# sign-off's extraction at the slow and fast corners (STAGE_DB, STAGE_PARASITICS, and TIMING_MODE func or shift)
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach variable {STAGE_DB STAGE_PARASITICS} {
    if {![info exists ::env($variable)]} { error "[file tail $::argv0]: $variable is not set" }
}
set timing_mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
load_stage $::env(STAGE_DB)
set ::clock_tree_built 1
switch $timing_mode {
    func { read_constraints $func_sdc }
    shift { read_constraints $shift_sdc }
    default { error "TIMING_MODE must be func or shift" }
}
set_propagated_clock [all_clocks]
if {$timing_mode eq "func"} { source $post_tree_constraints }
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -late $derate_late -net_delay
foreach corner {slow fast} {
    set spef [glob -nocomplain $::env(STAGE_PARASITICS)/${corner}_*.spef]
    if {[llength $spef] != 1} { error "no single $corner SPEF in $::env(STAGE_PARASITICS)" }
    read_spef -corner $corner $spef
}
