set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# the domain of a flop is the clock mux that its clock comes from, through clock gates and buffers.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [$net getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_mux2_2"} { return [$inst getName] }
        set input [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} { return [$inst getName] }
        set net [$next getNet]
    }
    error "scan: no clock source found for [[$iterm getInst] getName]"
}

# collect scan flops by domain
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flop_masters} continue
    set domain [clock_domain [$inst findITerm CLK]]
    dict set domain_of [$inst getName] $domain
    dict lappend flops $domain $inst
}

# a flop whose data comes straight from another domain or from a port is a synchronizer's first stage.
proc first_stage {inst domain_of} {
    if {[string match *stage1* [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set source [[$driver getInst] getName]
    return [expr {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of [$inst getName]]}]
}

# order by placement
# each domain is walked in horizontal bands, left to right and back, and the domains follow one another.
set band [expr {int(40.0 * $dbu)}]
set sequence {}
foreach domain [lsort [dict keys $flops]] {
    set keyed {}
    foreach inst [dict get $flops $domain] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sequence [lindex $item 2]
    }
}

# cut into chains
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains - 1}]
    while {$end > $start && [first_stage [lindex $sequence $end] $domain_of]} { incr end -1 }
    set members [lrange $sequence $start $end]
    if {$chain == $scan_chains - 1} {
        set end [expr {$total - 1}]
        set members [lrange $sequence $start $end]
        # the last chain cannot give flops away, so its last plain flop moves to the end instead
        set index [expr {[llength $members] - 1}]
        while {$index >= 0 && [first_stage [lindex $members $index] $domain_of]} { incr index -1 }
        if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
    lappend chains $members
    set start [expr {$end + 1}]
}

# stitch
set scan_enable [[$block findBTerm scan_en] getNet]
set lockup [[ord::get_db] findMaster $lockup_master]
set tie_high [[ord::get_db] findMaster $tie_high_master]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set lockups 0
set report [open $flow_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst NULL
    set crossings 0
    foreach inst [lindex $chains $chain] {
        if {$previous_inst ne "NULL" && [dict get $domain_of [$previous_inst getName]] ne [dict get $domain_of [$inst getName]]} {
            # lockup latch, open while the launching clock is low
            set name scan_lockup_${chain}_$crossings
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tie_high ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset_n]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            lassign [$previous_inst getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous $latch_net
            incr crossings
            incr lockups
        }
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [[$inst findITerm Q] getNet]
        set previous_inst $inst
    }

    # scan output, behind a buffer so that the functional net carries no port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        }
        $port disconnect
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} { odb::dbNet_destroy $old_net }
    }
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    $port connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    lassign [$previous_inst getLocation] x y
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED

    set first [lindex $chains $chain 0]
    puts $report [format "chain %d  %5d flops  %d lockup latches  first %s  last %s" $chain \
        [llength [lindex $chains $chain]] $crossings [$first getName] [$previous_inst getName]]
}
puts $report "domains [llength [dict keys $flops]]  flops $total  lockup latches $lockups"
close $report
global_connect
