set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_domains.tcl]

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
# each domain is walked in horizontal bands, left to right and back.
proc placement_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
set band [expr {int(40.0 * $dbu)}]
set core_domain [lsearch -inline [dict keys $flops] *core_clk_mux*]
if {$core_domain eq ""} { error "scan: no flop is clocked through the core clock mux" }
set core [placement_order [dict get $flops $core_domain] $band]
set other {}
foreach domain [lsort [dict keys $flops]] {
    if {$domain eq $core_domain} continue
    lappend other {*}[placement_order [dict get $flops $domain] $band]
}

# cut into chains
# every chain starts and ends on core flops, so that scan_in and scan_out are timed against core_clk alone in
# functional mode. The other domains fill the last chains, each between a few core flops.
set total [expr {[llength $core] + [llength $other]}]
set head 4
set room [expr {$total / $scan_chains - 2 * $head}]
set mixed [expr {([llength $other] + $room - 1) / $room}]
if {$mixed > $scan_chains} { error "scan: the other domains do not fit between core flops" }
set chains {}
set core_start 0
set other_start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
    set others 0
    set first_mixed [expr {$scan_chains - $mixed}]
    if {$chain >= $first_mixed} {
        set index [expr {$chain - $first_mixed}]
        set others [expr {($index + 1) * [llength $other] / $mixed - $index * [llength $other] / $mixed}]
    }
    set core_count [expr {$chain == $scan_chains - 1 ? [llength $core] - $core_start : $size - $others}]
    set own_core [lrange $core $core_start [expr {$core_start + $core_count - 1}]]
    set own_other [lrange $other $other_start [expr {$other_start + $others - 1}]]
    incr core_start $core_count
    incr other_start $others
    if {$others} {
        set members [concat [lrange $own_core 0 [expr {$head - 1}]] $own_other [lrange $own_core $head end]]
    } else {
        set members $own_core
    }
    # a lockup latch never follows a synchronizer's first stage, because the latch would be a second load on its
    # output. The last flop of each domain segment is swapped with the nearest one before it that is no first stage.
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set inst [lindex $members $index]
        set domain [dict get $domain_of [$inst getName]]
        if {$domain eq [dict get $domain_of [[lindex $members [expr {$index + 1}]] getName]]} continue
        if {![first_stage $inst $domain_of]} continue
        set swap [expr {$index - 1}]
        while {$swap >= 0 && [dict get $domain_of [[lindex $members $swap] getName]] eq $domain
               && [first_stage [lindex $members $swap] $domain_of]} {
            incr swap -1
        }
        if {$swap < 0 || [dict get $domain_of [[lindex $members $swap] getName]] ne $domain} {
            error "scan: a segment of chain $chain holds only synchronizer first stages"
        }
        set last [lindex $members $swap]
        set members [lreplace $members $swap $swap $inst]
        set members [lreplace $members $index $index $last]
    }

    # a chain never ends on a synchronizer's first stage
    set index [expr {[llength $members] - 1}]
    while {$index >= 0 && [first_stage [lindex $members $index] $domain_of]} { incr index -1 }
    if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    lappend chains $members
}
if {$core_start != [llength $core] || $other_start != [llength $other]} {
    error "scan: $core_start of [llength $core] core flops and $other_start of [llength $other] others stitched"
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
