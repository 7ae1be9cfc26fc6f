source [file join [file dirname [info script]] settings.tcl]

# closing round on the last ECO round's database, with sign-off's extraction of it
load_stage $flow_dir/5_5_eco_final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $post_tree_constraints
foreach corner {slow fast} {
    read_spef -corner $corner [glob $flow_dir/5_5_eco_final_parasitics/parasitics/${corner}_*.spef]
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_mux2_2}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report [open $flow_dir/reports/5_6_eco_close.rpt w]

proc worst_slacks {} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
    list $setup $hold [sta::max_slew_violation_count]
}
puts $report [format "before: setup %.3f ns, hold %.3f ns, %d slew misses (sign-off extraction)" {*}[worst_slacks]]

foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# scan enable tree
# case analysis holds scan_en constant in func, and repair skips constant nets. The test round repairs the tree with
# scan_en free, but the diodes of the later antenna repairs load it again (1.71 ns on a sg13g2_buf_1 in the closing
# build), so it is repaired here once more, freed.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# useful skew at clock gates
# the tree builder hangs the clock gates on the macro tree, and some gated groups end up clocked 0.3 to 0.4 ns ahead
# of the registers that feed them (u_power_loops.u_power_high_gate in the closing build, -0.077 ns on the channel
# power sums, which sizing did not mend). Buffers go ahead of such a gate's clock pin, one at a time, while the paths
# into its group miss the setup margin and the paths out of it and the hold into it keep theirs. The new nets are
# short and are timed without parasitics until the route.
proc gated_pins {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[$inst findITerm D] ne "NULL"} {
                lappend registers $inst
            }
        }
    }
    set inputs [list [get_pins [$gate getName]/GATE]]
    set outputs {}
    foreach inst $registers {
        lappend inputs [get_pins [$inst getName]/D]
        lappend outputs [get_pins [$inst getName]/Q]
    }
    list $inputs $outputs
}
proc pin_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set skew_buffer sg13g2_buf_4
set skew_margin 0.1
set skewed 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lassign [gated_pins $gate] inputs outputs
    for {set added 0} {$added < 3} {incr added} {
        set setup_in [pin_slack $inputs slack_max]
        if {$setup_in >= $skew_margin} break
        set setup_out [pin_slack $outputs slack_max]
        set hold_in [pin_slack $inputs slack_min]
        if {$setup_out < 0.3 || $hold_in < 0.15} break
        set clock_pin [$gate findITerm CLK]
        lassign [[$clock_pin getInst] getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins [$gate getName]/CLK] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name skew_buffer_$skewed -net_name skew_net_$skewed
        puts $report [format "%s: buffer %d, paths in %.3f ns before, paths out %.3f ns, hold in %.3f ns" \
            [$gate getName] [expr {$added + 1}] $setup_in $setup_out $hold_in]
        incr skewed
    }
}
puts $report "skew buffers: $skewed"

# setup by sizing, then hold
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_sram_input_hold $hold_margin none 5_6_eco_close
insert_sram_diodes 5_6_eco_close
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

# reroute the nets of every changed cell, then antennas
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
detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/5_6_eco_close_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/5_6_eco_close_drc.rpt -verbose 1
}
set antennas_after [check_antennas -report_file $flow_dir/reports/5_6_eco_close_antennas.rpt]

estimate_parasitics -placement
puts $report "rerouted [dict size $touched] nets, $antennas_after antenna nets"
puts $report [format "after: setup %.3f ns, hold %.3f ns, %d slew misses (placement estimates)" {*}[worst_slacks]]
close $report
write_db $flow_dir/5_6_eco_close.odb
