source [file join [file dirname [info script]] settings.tcl]

# three rounds, each from the database before it with sign-off's own extraction of that database, one file a
# corner, so that repair sees the maximum RC that sign-off times the slow corner with. The first and last rounds
# repair design rules, setup and hold in func. The test round between them repairs design rules and hold with
# scan_clk through all six trees and scan_en left free, which covers shift and capture in one session and reaches
# the scan enable tree that case analysis hides from repair in func.
set eco_mode $::env(ECO_MODE)
set eco_stage $::env(ECO_STAGE)
load_stage $flow_dir/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
if {$eco_mode eq "func"} {
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]
    source $post_tree_constraints
} else {
    read_constraints $shift_sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
}
foreach corner {slow fast} {
    read_spef -corner $corner [glob $flow_dir/$::env(ECO_INPUT)_parasitics/parasitics/${corner}_*.spef]
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_mux2_2}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# misses
# a setup miss whose path starts at an input port with its budget already past the required time cannot be
# repaired in the layout, so it is reported and left out of the count.
proc misses {} {
    set setup {}
    set outside {}
    foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set points [get_property $path points]
        set required [expr {[get_property [lindex $points end] arrival] + [get_property $path slack]}]
        if {[llength [get_ports -quiet $start]] && [get_property [lindex $points 0] arrival] > $required} {
            lappend outside "$start -> $end"
        } else {
            lappend setup $end
        }
    }
    set hold [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    return [list [llength $setup] $hold $slew $capacitance $outside]
}
lassign [misses] setup_before hold_before slew_before capacitance_before outside
set antennas_before [check_antennas]

set report [open $flow_dir/reports/$eco_stage.rpt w]
puts $report "before: $setup_before setup, $hold_before hold, $slew_before slew, $capacitance_before capacitance misses, $antennas_before antenna nets"
foreach path $outside {
    puts $report "not repairable in the layout (port budget past the bound): $path"
}

if {$setup_before + $hold_before + $slew_before + $capacitance_before + $antennas_before == 0} {
    puts $report "nothing to repair, database unchanged"
    close $report
    write_db $flow_dir/$eco_stage.odb
    exit
}

# cells as routed
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# setup is repaired by sizing and pin swaps alone: rebuffering on a routed database stopped the third round of the
# third routed pass with RSZ-0074 (a global route that reached one of three pins), and the first round had inserted no
# buffer.
if {$eco_mode eq "func"} {
    repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
repair_sram_input_hold $hold_margin none $eco_stage
insert_sram_diodes $eco_stage
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# only new and resized cells move
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# reroute the nets of every changed cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/${eco_stage}_drc.rpt -verbose 1

# antennas
# rerouted long nets can break the rule again, so diodes and a new detailed route follow until none is left.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/${eco_stage}_drc.rpt -verbose 1
}
set antennas_after [check_antennas -report_file $flow_dir/reports/${eco_stage}_antennas.rpt]

estimate_parasitics -placement
lassign [misses] setup_after hold_after slew_after capacitance_after
puts $report "rerouted [dict size $touched] nets"
puts $report "after (placement estimates): $setup_after setup, $hold_after hold, $slew_after slew, $capacitance_after capacitance misses, $antennas_after antenna nets"
close $report

write_db $flow_dir/$eco_stage.odb
