set views_dir $::env(VIEWS_DIR)
set design polonaise_agc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# corners
set corner_names(slow) slow_1p08V_125C
set corner_names(typ) typ_1p20V_25C
set corner_names(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# the block from its hand-off views and the kit
# the same loading and analysis settings serve the project's constraints and the plain SDC, so that their slacks
# can be compared.
proc load_views {corner} {
    global views_dir design platform_dir sram_dir srams corner_names sram_corner
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
        read_liberty $sram_dir/lib/${sram}_$sram_corner($corner).lib
    }
    read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_names($corner).lib
    read_verilog $views_dir/$design.v
    link_design $design
}

proc read_view_parasitics {corner} {
    global views_dir design corner_names
    read_spef $views_dir/${design}_$corner_names($corner).spef
}

proc analysis_settings {} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# worst setup and hold of the block and of the paths through each port, in ns
proc write_slacks {file} {
    set stream [open $file w]
    puts $stream [format "worst setup %.6f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    puts $stream [format "worst hold %.6f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        if {[get_property [get_ports $port] direction] ni {input output}} continue
        # a port held by case analysis or without a load has no path, and the timer gives it a slack all the same
        set pin [sta::get_port_pin_error port [get_ports $port]]
        set net [get_nets -quiet $port]
        if {[sta::pin_sim_logic_value $pin] in {0 1} || $net in {{} NULL}
            || ![llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
            puts $stream "port $port setup none hold none"
            continue
        }
        set setup [get_property [get_ports $port] slack_max]
        set hold [get_property [get_ports $port] slack_min]
        puts $stream "port $port setup $setup hold $hold"
    }
    close $stream
}
