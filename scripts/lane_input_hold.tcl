if {![info exists ::env(TREE_DB)] || ![file exists $::env(TREE_DB)]} {
    puts "FAIL lane_input_hold: cannot run, set TREE_DB to a database with a built clock tree"
    exit 1
}
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) [file dirname $::env(TREE_DB)] }
source [file join [file dirname [info script]] .. flow settings.tcl]
load_stage $::env(TREE_DB)
set block [ord::get_db_block]

# a clock mux that still drives more than eight sinks has no tree behind it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_2"} continue
    set sinks [llength [[[$inst findITerm X] getNet] getITerms]]
    if {$sinks > 9} {
        puts "FAIL lane_input_hold: cannot run, [$inst getName] drives $sinks pins, so the clock tree is not built"
        exit 1
    }
}

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $post_tree_constraints
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# hold from the lane clock port edge
set failures 0
puts "lane input hold, data changing 0 ns after the lane_clkN port edge, parasitics $parasitics"
foreach corner {slow fast} {
    foreach lane {0 1 2 3} {
        set ports [get_ports [list lane_data$lane* lane_somf$lane]]
        set paths [find_timing_paths -from $ports -path_delay min -corner $corner -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL lane $lane $corner: no timed path from the lane inputs"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set ok [expr {$slack >= 0.0}]
        if {!$ok} { incr failures }
        puts [format "%s lane %d %-4s hold slack %7.3f ns at %s" [expr {$ok ? "PASS" : "FAIL"}] $lane $corner $slack $endpoint]
    }
}
if {$failures} {
    puts "FAIL lane_input_hold: $failures of 8 lane and corner pairs"
    exit 1
}
puts "PASS lane_input_hold"
