source [file join [file dirname [info script]] settings.tcl]
set test_mode $::env(TEST_MODE)
if {$test_mode eq "shift"} {
    load_stage $flow_dir/4_cts.odb
    set test_sdc $shift_sdc
} else {
    load_stage $flow_dir/4_2_shift.odb
    set test_sdc $capture_sdc
}
set ::clock_tree_built 1
read_constraints $test_sdc
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_mux2_2}
set_routing_layers -signal $signal_layers -clock $clock_layers

# derates
set_timing_derate -early $derate_early -cell_delay
set_timing_derate -early $derate_early -net_delay
set_timing_derate -late $derate_late -cell_delay
set_timing_derate -late $derate_late -net_delay

source [file join [file dirname [info script]] clock_domains.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed_buffer [[ord::get_db] findMaster sg13g2_buf_4]

# registers by clock domain
set domain_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend domain_pins [clock_domain $iterm] $pin
}
proc mean_arrivals {domain_pins} {
    set means [dict create]
    dict for {domain pins} $domain_pins {
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
        dict set means $domain [expr {$sum / [llength $pins]}]
    }
    return $means
}

set report [open $flow_dir/reports/4_2_$test_mode.rpt w]
if {$test_mode eq "shift"} {
    # test clock feed
    # in shift and capture every tree hangs on scan_clk through its clock mux, and the functional trees differ by
    # about 1 ns, which the first routed layout missed as hold between domains. The feed from the scan_clk port
    # buffer to each mux is rebuilt as a chain of its own, a buffer every 150 um, and each chain is then padded until
    # the domain's registers see scan_clk as late on average as the latest domain's.
    # insert_buffer appends a number to the name that it is given
    set root_buffer NULL
    foreach inst [$block getInsts] {
        if {[string match port_buffer_scan_clk* [$inst getName]]} { set root_buffer $inst }
    }
    if {$root_buffer eq "NULL"} { error "no port buffer on scan_clk" }
    set root_net [[$root_buffer findITerm X] getNet]
    set mux_inputs {}
    set old_buffers {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "sg13g2_mux2_2"} {
                lappend mux_inputs $iterm
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                lappend old_buffers $inst
                lappend nets [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } else {
                error "scan_clk feed reaches [$inst getName] ($master)"
            }
        }
    }
    if {[llength $mux_inputs] != 6} { error "scan_clk feed reaches [llength $mux_inputs] clock muxes, not 6" }
    foreach iterm $mux_inputs { $iterm disconnect }
    foreach inst $old_buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || $net eq $root_net} continue
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
    puts $report "scan_clk feed: [llength $old_buffers] buffers removed"

    lassign [$root_buffer getLocation] root_x root_y
    set spacing [expr {150.0 * $dbu}]
    foreach iterm $mux_inputs {
        set mux [$iterm getInst]
        lassign [$mux getLocation] x y
        set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
        set count [expr {max(1, int(ceil($distance / $spacing)))}]
        set previous $root_net
        for {set index 1} {$index <= $count} {incr index} {
            set name scan_clk_feed_[string map {. _ [ _ ] _ \\ {}} [$mux getName]]_$index
            set buffer [odb::dbInst_create $block $feed_buffer $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $net
            # along the x leg first, then the y leg
            set walked [expr {$distance * $index / double($count + 1)}]
            set leg_x [expr {abs($x - $root_x)}]
            if {$walked <= $leg_x} {
                set px [expr {$root_x + ($x > $root_x ? $walked : -$walked)}]
                set py $root_y
            } else {
                set px $x
                set py [expr {$root_y + ($y > $root_y ? 1 : -1) * ($walked - $leg_x)}]
            }
            $buffer setLocation [expr {int($px)}] [expr {int($py)}]
            $buffer setPlacementStatus PLACED
            set previous $net
        }
        $iterm connect $previous
    }
    detailed_placement -max_displacement {1000 300}
    set pads_added [dict create]

    # pads in front of each mux
    # the target is the latest domain before padding, and each round adds at most three quarters of what a pad's
    # delay, measured in the round before, says is missing, so that no domain overshoots and moves the target.
    estimate_parasitics -placement
    set means [mean_arrivals $domain_pins]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set pad_delay 0.12
    for {set round 0} {$round < 6} {incr round} {
        set added 0
        foreach iterm $mux_inputs {
            set domain [[$iterm getInst] getName]
            set missing [expr {$target - [dict get $means $domain]}]
            set count [expr {$missing > 0.06 ? max(1, int(0.75 * $missing / $pad_delay)) : 0}]
            lassign [[$iterm getInst] getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set name scan_clk_pad_[string map {. _ [ _ ] _ \\ {}} $domain]_[incr ::pads]
                set buffer [odb::dbInst_create $block $feed_buffer $name]
                set net [odb::dbNet_create $block ${name}_net]
                set source [$iterm getNet]
                $iterm disconnect
                [$buffer findITerm A] connect $source
                [$buffer findITerm X] connect $net
                $iterm connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                incr added
            }
            dict set pads_added $domain $count
        }
        if {!$added} break
        detailed_placement -max_displacement {1000 300}
        estimate_parasitics -placement
        set before $means
        set means [mean_arrivals $domain_pins]
        set gained 0.0
        set pad_count 0
        dict for {domain count} $pads_added {
            set gained [expr {$gained + [dict get $means $domain] - [dict get $before $domain]}]
            incr pad_count $count
        }
        if {$pad_count} { set pad_delay [expr {max(0.05, $gained / $pad_count)}] }
        puts $report [format "round %d: target %.3f ns, %d pads added, %.3f ns a pad" $round $target $added $pad_delay]
    }
}

# arrivals by domain
estimate_parasitics -placement
dict for {domain mean} [mean_arrivals $domain_pins] {
    puts $report [format "%-40s %5d registers  mean scan_clk arrival %.3f ns (slow)" $domain [llength [dict get $domain_pins $domain]] $mean]
}

# hold at both corners
# setup in the test modes has the 40 ns period to spare, so only hold is repaired. The paths that need buffers are
# those between domains, which functional mode bounds by set_max_delay alone.
estimate_parasitics -placement
set before [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
set worst_before [worst_slack -min]
repair_sram_input_hold $hold_margin placement $test_mode
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_connect
estimate_parasitics -placement
set after [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
puts $report [format "$test_mode hold: %d endpoints and %.3f ns worst before repair, %d and %.3f ns after" $before $worst_before $after [worst_slack -min]]
close $report
report_checks -path_delay min -group_path_count 3 > $flow_dir/reports/4_2_${test_mode}_hold_paths.rpt

write_db $flow_dir/4_2_$test_mode.odb
