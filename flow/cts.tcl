source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/3_place.odb
read_constraints $func_sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_mux2_2}
set_routing_layers -signal $signal_layers -clock $clock_layers

# derates
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -late $derate_late -net_delay

# scan enable
# case analysis holds scan_en and scan_mode constant in the func constraints, and repair skips constant nets, so
# the scan enable of every flop is still one net. Both are freed for one repair of slew and fanout.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement {1000 300}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# core clock mux
# the core trees are built from the mux output, so the mux goes to the centre of the core registers and SRAMs. Left
# beside the port buffer on the north edge, it lengthened the SRAM and clock-gate branch from 900 to 1,600 um on
# average, and the latency balancer then delayed every register by 1 ns more.
source [file join [file dirname [info script]] clock_domains.tcl]
set block [ord::get_db_block]
set core_mux [$block findInst u_core_clk_mux.u_mux]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [string match *_CLK [[$iterm getMTerm] getName]]} { set clock_pin $iterm; break }
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[clock_domain $clock_pin] ne [$core_mux getName]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
$core_mux setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
puts "core clock mux placed at the centre of $count sinks"
detailed_placement -max_displacement {1000 300}

# clock trees
# the Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks. Trunk buffers every
# 200 um gave 2.4 ns of insertion on the core tree, against 2.8 ns at 100 um. The trees carry no non-default rule,
# because timing repair after the tree can stop on one (ODB-0445).
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_cluster_diameter 60
set tree_buffer_distance 200
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $tree_cluster_diameter \
    -distance_between_buffers $tree_buffer_distance -repair_clock_nets -apply_ndr none

# clock nets over the fanout limit
# the tree builder's upper levels can drive sixteen buffers from one. Their loads are split by position into groups
# of eight, each behind a new buffer of the same kind, so every branch gains the same delay.
set block [ord::get_db_block]
proc clock_driver_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf_* [$inst getName]] && $master ni {sg13g2_slgcp_1 sg13g2_mux2_2}} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    return $nets
}
set splits 0
foreach net [clock_driver_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [lindex [$iterm getInst] 0] $iterm] }
    }
    if {[llength $loads] <= 8} continue
    set keyed [lmap load $loads { list [lindex [[lindex $load 0] getLocation] 0] [lindex $load 1] }]
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $keyed] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * [llength $keyed] / $groups}] [expr {($group + 1) * [llength $keyed] / $groups - 1}]]
        set name clock_split_${splits}_$group
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        set group_net [odb::dbNet_create $block ${name}_net]
        $group_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach member $members {
            set iterm [lindex $member 1]
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $group_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    incr splits
}
puts "clock nets split for fanout: $splits"

# sinks on trunk nets
# the tree builder can hang one or two registers on a net that feeds buffers of a lower level. That net is long, and
# on the first routed layout such a register saw 323 ps of clock slew, so each one gets a buffer of its own.
set isolated 0
foreach net [clock_driver_nets] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
            lappend registers $iterm
        }
    }
    if {$buffers < 2 || [llength $registers] > 2} continue
    foreach iterm $registers {
        set name clock_sink_buffer_$isolated
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set sink_net [odb::dbNet_create $block ${name}_net]
        $sink_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $sink_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $sink_net
        lassign [[$iterm getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr isolated
    }
}
puts "registers moved off trunk nets: $isolated"

# clock port buffers
set dbu [$block getDbUnitsPerMicron]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$bterm getNet] getName] -buffer_name port_buffer_$port -location [list $x $y]
}

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 300}

# constraints against the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# early SRAM clocks
# the tree builder hangs the SRAM clock pins on a macro tree of their own, and its latency balancer ends each of them
# behind delay buffers, so that the pins come late in the register window. Each pin is moved up its branch, through
# delay and tree buffers alike, to the net whose arrival is nearest to that of the earliest register, so that the
# SRAM inputs need less hold and the reads gain time, while the skew stays within that of the registers. On the third
# routed pass the walk stopped at the first tree buffer, and histogram SRAMs 0 and 1 stayed at the late edge.
estimate_parasitics -placement
set block [ord::get_db_block]
set earliest 1e9
foreach pin [all_registers -clock_pins -clock core_clk] {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]] && ![string match *BIST* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend sram_clock_pins $iterm }
    }
}
proc tree_buffer {inst} {
    expr {[string match delaybuf_* [$inst getName]] || [string match clkbuf_* [$inst getName]]}
}
set moved 0
foreach iterm $sram_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set net [$iterm getNet]
    set target $net
    set target_error [expr {abs([get_property $pin arrival_max_rise] - $earliest)}]
    while {1} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} break
        set input [[$driver getInst] findITerm A]
        set arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
        set net [$input getNet]
        if {abs($arrival - $earliest) < $target_error} {
            set target $net
            set target_error [expr {abs($arrival - $earliest)}]
        }
        if {$arrival < $earliest} break
    }
    if {$target ne [$iterm getNet]} {
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
}
# tree and delay buffers left without a load
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![tree_buffer $inst]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
    }
}
estimate_parasitics -placement
foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "SRAM clock %s at %.3f ns" $name [get_property [get_pins $name] arrival_max_rise]]
}
puts "early SRAM clocks: $moved pins moved, earliest register [format %.3f $earliest] ns"

# setup
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100
puts "rebuffer cells in chains removed: [remove_rebuffer_chains]"
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
detailed_placement -max_displacement {1000 300}

# hold at both corners
# the lane inputs are also timed from the lane_clkN port edge here, which puts their delay at the pins.
estimate_parasitics -placement
source $post_tree_constraints
repair_sram_input_hold $hold_margin placement cts
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement {1000 300}

# setup again
# hold buffers on logic shared with long paths can cost those paths setup, so setup is repaired once more by sizing
# alone, which keeps the hold buffers, and hold is checked again after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report [open $flow_dir/reports/4_cts_timing.rpt w]
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk} {
    set setup [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
    set setup [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}]
    set hold {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_group $clock -path_delay min -sort_by_slack -group_path_count 1 -corner $corner]
        lappend hold [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $report [format "%-10s setup WNS %8s ns (slow)   hold WNS %8s ns (slow) %8s ns (fast)" $clock $setup {*}$hold]
}
puts $report [format "setup TNS %.3f ns, hold TNS %.3f ns" [total_negative_slack -max] [total_negative_slack -min]]
puts $report [format "instances %d, cell area %.0f um2" [llength [[ord::get_db_block] getInsts]] [expr {[rsz::design_area] * 1e12}]]
close $report
report_checks -path_delay max -corner slow -group_path_count 3 > $flow_dir/reports/4_cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 > $flow_dir/reports/4_cts_hold_paths.rpt
report_clock_skew > $flow_dir/reports/4_cts_skew.rpt

write_db $flow_dir/4_cts.odb
