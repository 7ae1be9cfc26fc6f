source [file join [file dirname [info script]] .. flow settings.tcl]

load_stage $::env(RELEASE_DB)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
source $post_tree_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_mux2_2}
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the level: the prefix of its new cells and nets, the pattern whose first group is the unit that a new register
# belongs to (its clock leaves and its scan anchor are taken within that unit), the name after the unit that a
# register must start with to anchor the unit's new registers in its scan chain, and the pins that the patch's timing
# report goes through
set prefix $::env(ECO_PREFIX)
set unit_pattern $::env(ECO_UNIT)
set anchor_name $::env(ECO_ANCHOR)
set report_through $::env(ECO_REPORT_THROUGH)

set patch_registers {}
set patch_gates {}
set patch_connections {}
set patch_like {}
source $::env(PATCH_TCL)

set report [open $flow_dir/reports/7_1_patch.rpt w]
puts $report "patch: $patch_changed_registers registers with new data cones, $patch_added_registers added, [llength $patch_gates] gates"

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name in the released layout" }
    return $inst
}

# the released cells and their places
remove_fillers
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# nets of the patch
set patch_nets {}
proc patch_net {name} {
    global patch_nets block
    if {![dict exists $patch_nets $name]} {
        if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
        dict set patch_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $patch_nets $name]
}

# scan twins of the new registers, as the flow's scan replacement takes them
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set new_registers {}
foreach entry $patch_registers {
    lassign $entry name master
    set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] [db_name $name]]
    dict set new_registers $name $inst
    [$inst findITerm Q] connect [patch_net ${prefix}_q_[llength [dict keys $new_registers]]]
}

# sources of the cone inputs
set ties 0
proc source_net {source} {
    global new_registers block db ties new_cells prefix
    lassign [split $source :] kind name
    switch $kind {
        net { return [patch_net $name] }
        const {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$ties]
            set net [odb::dbNet_create $block ${prefix}_tie_net_$ties]
            incr ties
            foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
            lappend new_cells $tie
            return $net
        }
        port {
            set port [$block findBTerm [db_name $name]]
            if {$port eq "NULL"} { set port [$block findBTerm $name] }
            set net [$port getNet]
            # the input buffer's output where the port has one
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        pin {
            set pin [lindex [split $source :] end]
            set name [join [lrange [split $source :] 1 end-1] :]
            if {[dict exists $new_registers $name]} {
                return [[[dict get $new_registers $name] findITerm $pin] getNet]
            }
            set iterm [[find_instance $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin is not connected in the released layout" }
            return $net
        }
    }
    error "eco: unknown source $source"
}

# gates of the new cones
set new_cells [dict values $new_registers]
set index 0
set pending {}
foreach entry $patch_gates {
    lassign $entry master inputs outputs
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_cell_$index]
    incr index
    foreach {pin net} $outputs { [$inst findITerm $pin] connect [patch_net $net] }
    lappend pending $inst $inputs
    lappend new_cells $inst
}
puts "eco: [llength $new_cells] cells created"
foreach {inst inputs} $pending {
    foreach {pin source} $inputs {
        set net [source_net $source]
        if {[catch {[$inst findITerm $pin] connect $net} message]} { error "eco: $source on [$inst getName]/$pin gives '$net': $message" }
    }
}

# the changed registers take their new cones
set released_nets {}
foreach entry $patch_connections {
    lassign $entry name pin source
    if {[dict exists $new_registers $name]} {
        if {$pin in {CLK RESET_B}} continue
        [[dict get $new_registers $name] findITerm $pin] connect [source_net $source]
        continue
    }
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} { lappend released_nets [$old getName] }
    $iterm connect [source_net $source]
}

# dead logic of the released cones
# a net whose only loads are antenna diodes is dead, and its diodes go with its driver
set removed_cells {}
set removed_count 0
while {[llength $released_nets]} {
    set net [$block findNet [lindex $released_nets end]]
    set released_nets [lrange $released_nets 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set live 0
    set driver NULL
    set diodes {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$master getName] eq "sg13g2_antennanp"} {
            lappend diodes [$iterm getInst]
        } else {
            set live 1
        }
    }
    if {$live} continue
    foreach diode $diodes {
        lappend removed_cells [$diode getName]
        odb::dbInst_destroy $diode
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match *lgcp* [$master getName]]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} { lappend released_nets [$input getName] }
        }
        lappend removed_cells [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "eco: cones connected, [llength $removed_cells] cells removed"

# new cells that nothing reads: none are expected (release 1.1's patch left the copy of its new registers' reset
# gating, eco1_cell_708)
set unread {}
foreach inst $new_cells {
    set read 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { set read 1 }
        foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set read 1 } }
    }
    if {!$read} { lappend unread [$inst getName] }
}
puts $report [string trimright "new cells without a load [llength $unread] [lrange $unread 0 9]"]
set removed_list [open $flow_dir/reports/removed_cells.txt w]
puts $removed_list [join [lsort $removed_cells] \n]
close $removed_list
puts $report "removed [llength $removed_cells] cells of the released cones and their diodes"

# first places: the mean of the placed cells on each cell's nets, a few rounds for cells that see only new ones
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $new_cells { set placed($inst) 0 }
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK}} continue
            set others [$net getITerms]
            if {[llength $others] > 40} continue
            foreach other $others {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[info exists placed($cell)] && !$placed($cell)} continue
                lassign [cell_center $cell] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            set placed($inst) 1
        }
    }
}
foreach inst $new_cells {
    if {!$placed($inst)} { error "eco: [$inst getName] has no placed neighbour" }
}

# clock and reset of the new registers
# each joins the leaf net of the nearest released register of its own gated clock that has room for a sink under
# the fanout limit of 8; where none is within reach, a new leaf buffer on that leaf's parent net takes up to 8.
set fanout_limit 8
set reach [expr {60 * $dbu}]
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return NULL
}
set leaf_buffers 0
set joined 0
set created_leaves {}
proc unit_of {name} {
    global unit_pattern
    if {![regexp $unit_pattern $name -> unit]} { error "eco: new register $name is in no unit of $unit_pattern" }
    return $unit
}
foreach {name inst} $new_registers {
    set unit [unit_of $name]
    set here [cell_center $inst]
    set leaves {}
    foreach like [dict get $patch_like $name CLK] {
        set leaf [[[find_instance $like] findITerm CLK] getNet]
        dict set leaves [$leaf getName] $leaf
    }
    if {[dict exists $created_leaves $unit]} {
        foreach leaf [dict get $created_leaves $unit] { dict set leaves [$leaf getName] $leaf }
    }
    set best NULL
    set best_distance 1e30
    set parent NULL
    set parent_distance 1e30
    dict for {leaf_name leaf} $leaves {
        set driver [net_driver $leaf]
        set d [distance $here [cell_center $driver]]
        if {[sinks $leaf] < $fanout_limit && $d < $best_distance} {
            set best $leaf
            set best_distance $d
        }
        set above [[$driver findITerm A] getNet]
        if {[sinks $above] < $fanout_limit && $d < $parent_distance} {
            set parent $above
            set parent_distance $d
            set template [$driver getMaster]
        }
    }
    if {$best eq "NULL" || $best_distance > $reach} {
        if {$parent eq "NULL"} { error "eco: no leaf or parent net of $name has room" }
        set buffer [odb::dbInst_create $block $template ${prefix}_clkbuf_leaf_$leaf_buffers]
        set best [odb::dbNet_create $block ${prefix}_clknet_leaf_$leaf_buffers]
        $best setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $best
        lassign $here x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        dict lappend created_leaves $unit $best
        incr leaf_buffers
    } else {
        incr joined
    }
    [$inst findITerm CLK] connect $best

    set best NULL
    set best_distance 1e30
    foreach like [dict get $patch_like $name RESET_B] {
        set other [find_instance $like]
        set d [distance $here [cell_center $other]]
        if {$d < $best_distance} {
            set best [[$other findITerm RESET_B] getNet]
            set best_distance $d
            set enable [[$other findITerm SCE] getNet]
        }
    }
    [$inst findITerm RESET_B] connect $best
    [$inst findITerm SCE] connect $enable
}
puts $report "new registers on released leaf nets $joined, on new leaf buffers [expr {[llength [dict keys $new_registers]] - $joined}] ($leaf_buffers buffers)"

# scan: each unit's new registers go into its chain ahead of the first released register of the unit whose name
# continues with the anchor name and that is on a chain, nearest first (release 1.1: each canceller's new registers
# ahead of one of its lead registers)
set groups {}
foreach {name inst} $new_registers {
    dict lappend groups [unit_of $name] $inst
}
set new_instances [dict values $new_registers]
dict for {unit members} $groups {
    set anchor NULL
    foreach inst [$block getInsts] {
        if {[string first "[db_name $unit]$anchor_name" [$inst getName]] == 0 && [$inst findITerm SCD] ne "NULL"
            && [[$inst findITerm SCD] getNet] ne "NULL" && [lsearch -exact $new_instances $inst] < 0} {
            set anchor $inst
            break
        }
    }
    if {$anchor eq "NULL"} { error "eco: no register $unit$anchor_name* on a scan chain" }
    set next [$anchor findITerm SCD]
    set previous [$next getNet]
    set here [cell_center [net_driver $previous]]
    set left $members
    while {[llength $left]} {
        set best 0
        set best_distance 1e30
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance $here [cell_center [lindex $left $i]]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        set here [cell_center $inst]
    }
    $next disconnect
    $next connect $previous
    puts $report "scan: [llength $members] registers of $unit ahead of [$anchor getName]"
}

# places for the new cells only
# the released cells are fixed and the placer spreads the new ones from their first places, since cones that were
# only legalized round their centres ran their adders through 100 um hops (-17 ns at the slow corner)
proc lock_released {} {
    global before block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
set locked [lock_released]
global_placement -skip_initial_place -density 0.7 -pad_left 1 -pad_right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# drive of the new nets
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set locked [lock_released]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# reroute the nets of every new, moved or resized cell
set touched {}
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists before($name)]} {
        if {$before($name) eq $now} continue
        incr moved
    } else {
        incr added
    }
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
# global routes of the unrouted nets
# the incremental global router of this OpenROAD version stopped with a segmentation fault after 25 minutes of maze
# routing on this patch. A plain global route routes only the nets without wires and counts the wires of the others
# as used, so it takes no capacity adjustment (with those of release 1.0 it overflowed by 69 gcells).
set_macro_extension 1
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/7_1_patch_congestion.rpt -verbose
detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/7_1_patch_drc.rpt -verbose 1

# antennas
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -droute_end_iter 64 -output_drc $flow_dir/reports/7_1_patch_drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $flow_dir/reports/7_1_patch_antennas.rpt]

puts $report "cells added $added, released cells moved or resized $moved, nets rerouted [dict size $touched], antenna nets $antennas"
# chains as stitched now, in the form of the flow's stitching report
# a chain runs from a scan flop's output through buffers and delay cells to the next scan input, lockup latch or
# scan output
proc next_on_chain {net} {
    set found {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend found [list port $port] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    if {[llength $found] != 1} { error "eco: scan chain from [$net getName] reaches [llength $found] scan inputs" }
    return [lindex $found 0]
}
set chain_report [open $flow_dir/reports/scan_chains.rpt w]
set total 0
set total_lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set lockups 0
    while 1 {
        lassign [next_on_chain $net] kind object
        if {$kind eq "port"} break
        if {$kind eq "latch"} { incr lockups } else { lappend flops $object }
        set net [[$object findITerm Q] getNet]
    }
    puts $chain_report [format "chain %d  %5d flops  %d lockup latches  first %s  last %s" $chain \
        [llength $flops] $lockups [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr total [llength $flops]
    incr total_lockups $lockups
}
set released_chains [open [file join [file dirname $::env(RELEASE_DB)] reports scan_chains.rpt]]
regexp {domains (\d+)} [read $released_chains] -> domains
close $released_chains
puts $chain_report "domains $domains  flops $total  lockup latches $total_lockups"
close $chain_report

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end > $flow_dir/reports/7_1_patch_timing.rpt
report_checks -path_delay max -through [get_pins -hierarchical $report_through] -format full -digits 3 >> $flow_dir/reports/7_1_patch_timing.rpt
puts $report "worst setup slack with placement estimates [format %.3f [sta::worst_slack_cmd max]] ns"
close $report

write_db $flow_dir/7_1_patch.odb
