set project_root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set histogram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set spectrum_master RM_IHPSG13_1P_256x32_c2_bm_bist

# libraries
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $srams {
    lappend corner_libs(slow) $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# constraints
set func_sdc $project_root/constraints/func.sdc
set shift_sdc $project_root/constraints/shift.sdc
set capture_sdc $project_root/constraints/capture.sdc
set clock_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
set post_tree_constraints $project_root/flow/post_tree_constraints.tcl

# floorplan
set target_utilization 0.56
set aspect_ratio 1.4
set estimate_core {1640.0 1170.0}
# outline frozen at RTL freeze, from the freeze netlist at 56%
set frozen_core {1619.52 1156.68}
# the canceller changes after freeze (multiplying correlator, then the frequency loop's alignment) took the netlist
# past 60% of that core, and release 1.2's lead weights and partner tables past 61% (61.4% from its RTL)
set frozen_utilization_ceiling 0.62
set core_margin {10.08 11.34}
set site_width 0.48
set row_height 3.78
set track_x 0.48
set track_y 0.42
set macro_halo 20.0
set histogram_gap 60.0
set histogram_channel 140.0
set spectrum_gap 20.0

# power grid
set metal5_width 2.0
set topmetal1_width 6.0
set topmetal1_pitch 75.6
set topmetal1_offset 20.0
set sram_strap_pitch 20.0

# layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# scan
set scan_chains 8
set scan_flop_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi

# placement and repair
set place_density 0.62
set derate_early 0.95
set derate_late 1.05
set setup_margin 0.0
# the flow's extraction is nominal and sign-off's slow corner takes maximum RC, which cost 0.25 ns on the histogram
# increment of the first routed pass, so repair after the tree aims above zero.
set tree_setup_margin 0.15
set slew_margin 20
set cap_margin 20

# hold repair after the tree
# SRAM inputs need up to 1.03 ns of hold at the slow corner and 0.40 ns at the fast one, so hold is repaired with
# both corners loaded and the lane inputs timed from the port edge.
set hold_corners {slow fast}
set hold_margin 0.05
set hold_buffer_percent 30

# hold at the SRAM inputs
# the histogram's write data shares its first gates with the 32-bit increment, and the general hold repair put its
# delay cells there, where they cost the increment 1.3 ns of setup on the third routed pass. Delay cells therefore go
# on the SRAM pin itself, on a net of their own, just outside the halo, ahead of the general repair. The caller
# renews the parasitics between rounds when it has its own estimates.
set sram_hold_cell sg13g2_dlygate4sd3_1
proc repair_sram_input_hold {margin estimate tag} {
    global sram_hold_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    for {set round 0} {$round < 3} {incr round} {
        set short {}
        foreach inst [$block getInsts] {
            if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
                if {$slack ne "" && $slack < $margin} { lappend short $iterm }
            }
        }
        if {![llength $short]} break
        foreach iterm $short {
            set inst [$iterm getInst]
            set macro [$inst getBBox]
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
            if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
                set y [expr {[$macro yMin] / double($dbu) - 22.0}]
            } else {
                set y [expr {[$macro yMax] / double($dbu) + 22.0}]
            }
            insert_buffer -buffer_cell $sram_hold_cell -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -location [list $x $y] -buffer_name sram_hold_${tag}_$inserted -net_name sram_hold_net_${tag}_$inserted
            incr inserted
        }
        if {$estimate ne "none"} { estimate_parasitics -$estimate }
    }
    puts "sram input hold ($tag): $inserted delay cells"
    return $inserted
}

# antenna diodes at the SRAM inputs
# The SRAMs' input gates are smaller than their abstracts state, so a net that joins its driver to the pin only
# through Metal4 breaks the layout's antenna rule on Metal3 and above, although the router's own check passes. A
# diode beside each driven input pin, on the pin's side just outside the halo, gives every such net a diffusion
# near the pin. Nets from tie cells and clocks, and nets that have a diode already, are left alone. A delay cell that
# a later hold repair puts on the pin starts a new net, which gets a diode of its own.
set sram_diode_cell sg13g2_antennanp
proc insert_sram_diodes {tag} {
    global sram_diode_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $sram_diode_cell]
    set inserted 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set done {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [lsearch -exact $done [$net getName]] >= 0} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver $other }
            }
            if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            set protected 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] eq $sram_diode_cell} { set protected 1 }
            }
            if {$protected} continue
            lappend done [$net getName]
            set macro [$inst getBBox]
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
            if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
                set y [expr {[$macro yMin] / double($dbu) - 22.0}]
            } else {
                set y [expr {[$macro yMax] / double($dbu) + 22.0}]
            }
            set diode [odb::dbInst_create $block $master sram_diode_${tag}_$inserted]
            $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr inserted
        }
    }
    puts "sram input diodes ($tag): $inserted"
    return $inserted
}

# an object query in a constraint file that finds nothing for any one of its patterns is an error here, because a
# constraint that names nothing is dropped by the timer with a warning only.
proc read_constraints {args} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {"-quiet" in $args} { return $found }
            if {"-of_objects" in $args} {
                if {![llength $found]} { error "QUERY $args matches nothing" }
                return $found
            }
            foreach pattern [lindex $args end] {
                if {![llength [::loose_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
            return $found
        }]
    }
    set failed [catch {foreach file $args { read_sdc $file }} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error "constraints: $message"
    }
}

proc load_stage {database} {
    global corner_libs platform_dir
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
    }
    read_db $database
    source $platform_dir/setRC.tcl
}

# repair_timing can string a dozen or more rebuffer cells on one side path, which then fails on their own delay.
# Chains of three or more are taken out again, and sizing alone repairs what is left.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
        }
    }
    set chained [lsort -unique $chained]
    if {[llength $chained] >= 3} {
        remove_buffers {*}$chained
    }
    return [llength $chained]
}
