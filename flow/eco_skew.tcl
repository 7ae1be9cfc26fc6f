source [file join [file dirname [info script]] settings.tcl]

# useful skew at registers and shorter hold cells at SRAM inputs, on the last round's database with sign-off's
# extraction of it
load_stage $flow_dir/5_7_eco_last.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $post_tree_constraints
foreach corner {slow fast} {
    read_spef -corner $corner [glob $flow_dir/5_7_eco_last_parasitics/parasitics/${corner}_*.spef]
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_mux2_2}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report [open $flow_dir/reports/5_8_eco_skew.rpt w]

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

# registers that still miss setup
# The last round only sizes and swaps pins, so a register that is clocked well ahead of the register that
# launches into it can stay below zero. A buffer goes ahead of such a register's clock pin, one at a time and
# three at most, while the paths into it miss the skew margin, the paths out of it keep 0.3 ns, the hold into
# its data and scan inputs keeps 0.1 ns, and its clock arrives no later than the latest register of its clock
# did before, so that no clock's skew grows. A sg13g2_buf_4 at one clock pin adds about 0.11 ns at the slow
# corner. The names are taken before the first insertion, which invalidates the path objects.
set late {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match */D $endpoint]} continue
    lappend late [string map {[ \\[ ] \\]} [string range $endpoint 0 end-2]]
}
set latest [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    foreach clock [get_property $pin clocks] {
        set clock_name [get_full_name $clock]
        if {![dict exists $latest $clock_name] || $arrival > [dict get $latest $clock_name]} {
            dict set latest $clock_name $arrival
        }
    }
}
puts $report "latest register clock arrival (ns): $latest"
set skew_buffer sg13g2_buf_4
set skew_delay 0.12
set skew_margin 0.1
set skewed 0
set dbu [$block getDbUnitsPerMicron]
foreach name $late {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    for {set added 0} {$added < 3} {incr added} {
        set setup_in [get_property [sta::find_pin $name/D] slack_max]
        if {$setup_in >= $skew_margin} break
        set setup_out [get_property [sta::find_pin $name/Q] slack_max]
        set hold_in [get_property [sta::find_pin $name/D] slack_min]
        if {[$inst findITerm SCD] ne "NULL"} {
            set hold_in [expr {min($hold_in, [get_property [sta::find_pin $name/SCD] slack_min])}]
        }
        set clock_pin [sta::find_pin $name/CLK]
        set arrival [get_property $clock_pin arrival_max_rise]
        set cap 1e9
        foreach clock [get_property $clock_pin clocks] {
            set cap [expr {min($cap, [dict get $latest [get_full_name $clock]])}]
        }
        if {$setup_out < 0.3 || $hold_in < 0.1 || $arrival + $skew_delay > $cap} break
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name register_skew_buffer_$skewed -net_name register_skew_net_$skewed
        puts $report [format "%s: buffer %d, paths in %.3f ns before, paths out %.3f ns, hold in %.3f ns, clock %.3f ns" \
            $name [expr {$added + 1}] $setup_in $setup_out $hold_in $arrival]
        incr skewed
    }
}
puts $report "skew buffers: $skewed"

# delay cells at SRAM inputs that still miss setup
# The hold cells at the SRAM inputs are chosen at global route from estimates, and a pin that data reaches late
# can then miss setup by their delay while its hold has room. Such a cell is swapped for the next shorter one
# while the pin misses the skew margin and its hold keeps 0.1 ns.
set shorter [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1]
set pins {}
foreach path [find_timing_paths -path_delay max -slack_max $skew_margin -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set split [string last / $endpoint]
    lappend pins [list [string map {[ \\[ ] \\]} [string range $endpoint 0 [expr {$split - 1}]]] \
        [string range $endpoint [expr {$split + 1}] end]]
}
set swapped 0
foreach pin $pins {
    lassign $pin name terminal
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set output [[[$inst findITerm $terminal] getNet] getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    set sta_pin [sta::find_pin $name/$terminal]
    while {[dict exists $shorter [[$driver getMaster] getName]]} {
        set setup [get_property $sta_pin slack_max]
        if {$setup >= $skew_margin} break
        set master [[$driver getMaster] getName]
        replace_cell [sta::find_instance [$driver getName]] [dict get $shorter $master]
        set hold [get_property $sta_pin slack_min]
        if {$hold < 0.1} {
            replace_cell [sta::find_instance [$driver getName]] $master
            break
        }
        puts $report [format "%s/%s: %s to %s, setup %.3f ns before, %.3f ns after, hold %.3f ns" $name $terminal \
            [$driver getName] [dict get $shorter $master] $setup [get_property $sta_pin slack_max] $hold]
        incr swapped
    }
}
puts $report "shorter delay cells: $swapped"
if {$skewed + $swapped == 0} {
    close $report
    write_db $flow_dir/5_8_eco_skew.odb
    exit
}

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
detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/5_8_eco_skew_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/5_8_eco_skew_drc.rpt -verbose 1
}
set antennas_after [check_antennas -report_file $flow_dir/reports/5_8_eco_skew_antennas.rpt]

estimate_parasitics -placement
puts $report "rerouted [dict size $touched] nets, $antennas_after antenna nets"
puts $report [format "after: setup %.3f ns, hold %.3f ns, %d slew misses (placement estimates)" {*}[worst_slacks]]
close $report
write_db $flow_dir/5_8_eco_skew.odb
