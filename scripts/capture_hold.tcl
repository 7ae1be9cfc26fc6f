if {![info exists ::env(TREE_DB)] || ![file exists $::env(TREE_DB)]} {
    puts "FAIL capture_hold: cannot run, set TREE_DB to a database with a built clock tree"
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
        puts "FAIL capture_hold: cannot run, [$inst getName] drives $sinks pins, so the clock tree is not built"
        exit 1
    }
}

set ::clock_tree_built 1
read_constraints $capture_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# hold with one scan_clk edge on all six trees
set failures 0
puts "capture mode hold (scan_mode 1, scan_en 0), parasitics $parasitics"
foreach corner {slow fast} {
    set worst [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        puts "FAIL $corner: no hold path timed"
        incr failures
        continue
    }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set ok [expr {$slack >= 0.0}]
    if {!$ok} { incr failures }
    set lines {}
    set violations 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -sort_by_slack -slack_max 0.0] {
        if {[incr violations] <= 10} {
            lappend lines [format "     %7.3f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    puts [format "%s %-4s worst hold slack %7.3f ns at %s, %d endpoints below zero" [expr {$ok ? "PASS" : "FAIL"}] \
        $corner $slack $endpoint $violations]
    puts [join $lines \n]
}
if {$failures} {
    puts "FAIL capture_hold"
    exit 1
}
puts "PASS capture_hold"
