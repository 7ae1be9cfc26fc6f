if {![info exists ::env(TREE_DB)] || ![file exists $::env(TREE_DB)]} {
    puts "FAIL clock_report: cannot run, set TREE_DB to a database with a built clock tree"
    exit 1
}
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) [file dirname $::env(TREE_DB)] }
source [file join [file dirname [info script]] .. flow settings.tcl]

# limits from the clock section of the specification
set limit(insertion) 2.7
set limit(skew,core_clk) 0.6
set limit(skew,lane) 0.5
set limit(skew,pclk) 0.6
set clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
set corners {slow typ fast}

# libraries
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach sram $srams { lappend corner_libs(typ) $sram_dir/lib/${sram}_typ_1p20V_25C.lib }
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
}
read_db $::env(TREE_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# a clock mux that still drives more than eight sinks has no tree behind it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_2"} continue
    set sinks [llength [[[$inst findITerm X] getNet] getITerms]]
    if {$sinks > 9} {
        puts "FAIL clock_report: cannot run, [$inst getName] drives $sinks pins, so the clock tree is not built"
        exit 1
    }
}

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set parasitics "estimated from placement"
foreach corner $corners {
    set name SPEF_[string toupper $corner]
    if {[info exists ::env($name)]} {
        read_spef -corner $corner $::env($name)
        set parasitics extracted
    }
}
if {$parasitics ne "extracted"} { estimate_parasitics -placement }
sta::worst_slack_cmd max

# sinks: register and latch clock pins, and the SRAM clock pins
set sinks [sta::all_registers -clock_pins]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]]} {
            lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
foreach pin $sram_pins {
    if {$pin ni $sinks} { lappend sinks $pin }
}

# late rise arrival of each clock at each sink and corner, in ns
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
        set time [expr {[$path arrival] * 1e9}]
        set key $clock,$corner,[get_full_name $pin]
        if {![info exists arrival($key)] || $time > $arrival($key)} { set arrival($key) $time }
    }
    $paths finish
}

set failures 0
puts "clock insertion and skew at the sinks, parasitics $parasitics"
puts [format "%-10s %-5s %6s %8s %8s %8s %6s %10s  %s" clock corner sinks earliest latest mean skew "sram span" verdict]
foreach clock $clocks {
    set skew_limit [expr {[string match lane_clk* $clock] ? $limit(skew,lane) : $limit(skew,$clock)}]
    foreach corner $corners {
        set times {}
        set sram_times {}
        foreach name [array names arrival $clock,$corner,*] {
            lappend times $arrival($name)
            if {[lsearch -exact [lmap pin $sram_pins {get_full_name $pin}] [lindex [split $name ,] 2]] >= 0} {
                lappend sram_times $arrival($name)
            }
        }
        if {![llength $times]} {
            puts [format "%-10s %-5s no sink reached" $clock $corner]
            incr failures
            continue
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$latest - $earliest}]
        set span "-"
        if {[llength $sram_times]} {
            set span [format "%.3f-%.3f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
        }
        set ok [expr {$latest <= $limit(insertion) && $skew <= $skew_limit}]
        if {!$ok} { incr failures }
        puts [format "%-10s %-5s %6d %8.3f %8.3f %8.3f %6.3f %10s  %s" $clock $corner [llength $times] \
            $earliest $latest $mean $skew $span [expr {$ok ? "PASS" : "FAIL"}]]
    }
}
puts "limits: insertion $limit(insertion) ns, skew $limit(skew,core_clk) ns on core_clk and pclk, $limit(skew,lane) ns on lane clocks"

# SRAM clock pins against the register mean
set sram_names {}
foreach pin $sram_pins {
    if {![string match *BIST* [get_full_name $pin]]} { lappend sram_names [get_full_name $pin] }
}
foreach corner $corners {
    set times {}
    foreach name [array names arrival core_clk,$corner,*] {
        if {[lindex [split $name ,] 2] ni $sram_names} { lappend times $arrival($name) }
    }
    set register_mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
puts [format "%-62s %s" "SRAM clock pin, arrival minus register mean (ns)" [join [lmap corner $corners {format %8s $corner}] ""]]
foreach name [lsort $sram_names] {
    set row {}
    foreach corner $corners {
        if {![info exists arrival(core_clk,$corner,$name)]} {
            puts "FAIL clock_report: no core_clk arrival at $name ($corner)"
            incr failures
            set row {}
            break
        }
        lappend row [format %+8.3f [expr {$arrival(core_clk,$corner,$name) - $register_mean($corner)}]]
    }
    if {[llength $row]} { puts [format "%-62s %s" $name [join $row ""]] }
}

# delay cells, and the histogram write after the increment
set sram_hold_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
    if {[string match sram_hold_* [$inst getName]]} { incr sram_hold_cells }
    if {[string match hold* [$inst getName]] || [string match sram_hold_* [$inst getName]]} { incr hold_cells }
}
puts "hold cells: $hold_cells in all, $sram_hold_cells of them on SRAM pins"
set increment_pins [get_pins -quiet {g_histogram*u_histogram_ram.u_sram/B_DIN*}]
if {![llength $increment_pins]} {
    puts "FAIL clock_report: no histogram SRAM write data pins found"
    incr failures
} else {
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -to $increment_pins -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            puts "FAIL clock_report: no timed path to the histogram write data ($corner)"
            incr failures
            continue
        }
        puts [format "histogram increment to write data, %s setup slack %.3f ns from %s" $corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}

# latest and earliest sinks of the core tree at the slow corner
set ranked {}
foreach name [array names arrival core_clk,slow,*] {
    lappend ranked [list $arrival($name) [lindex [split $name ,] 2]]
}
set ranked [lsort -real -index 0 $ranked]
foreach {label entries} [list earliest [lrange $ranked 0 4] latest [lrange $ranked end-4 end]] {
    foreach entry $entries {
        puts [format "core_clk slow %-8s %7.3f ns  %s" $label {*}$entry]
    }
}

if {$failures} {
    puts "FAIL clock_report: $failures clock and corner pairs"
    exit 1
}
puts "PASS clock_report"
