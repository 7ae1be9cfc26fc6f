if {![info exists ::env(TREE_DB)] || ![file exists $::env(TREE_DB)]} {
    puts "FAIL gray_bus_report: cannot run, set TREE_DB to the final database"
    exit 1
}
if {![info exists ::env(SPEF_SLOW)] || ![info exists ::env(SPEF_FAST)]} {
    puts "FAIL gray_bus_report: cannot run, set SPEF_SLOW and SPEF_FAST to the extracted parasitics"
    exit 1
}
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) [file dirname $::env(TREE_DB)] }
source [file join [file dirname [info script]] .. flow settings.tcl]
load_stage $::env(TREE_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# late clock arrival at a register's clock pin, one corner
proc clock_pin_arrival {pin corner} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]} continue
        if {$path_corner ne $corner} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
    return $found
}

# first synchronizer stage of each bit, by bus
set spread_limit 1.0
set delay_limit 5.0
set buses {}
foreach lane {0 1 2 3} {
    lappend buses "write pointer, lane $lane to core" "u_lane_aligner.g_lane?$lane?.g_wr_sync?*?.u_wr_sync.stage1*"
    lappend buses "read pointer, core to lane $lane" "g_lane?$lane?.u_lane_front_end.g_rd_sync?*?.u_rd_sync.stage1*"
}

set failures 0
puts "spread: latest minus earliest arrival at the first stages, clock latency included"
puts "delay: source register clock pin to first stage, clock-to-output included"
puts [format "%-30s %-5s %5s %10s %10s %10s" bus corner bits "spread ns" "delay ns" result]
foreach {bus pattern} $buses {
    set pins {}
    foreach inst [$block getInsts] {
        # the database keeps the netlist's escaped brackets, so match on the name without them
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend pins "[$inst getName]/D"
        }
    }
    if {[llength $pins] != 5} {
        puts "FAIL $bus: found [llength $pins] first stages, expected 5"
        incr failures
        continue
    }
    foreach corner {slow fast} {
        set arrivals {}
        set worst_delay 0.0
        foreach pin $pins {
            set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner] 0]
            if {$path eq ""} {
                puts "FAIL $bus $corner: no timed path to $pin"
                incr failures
                continue
            }
            # path points start at the source register's output, so the delay is taken from its clock pin
            set points [get_property $path points]
            set source [get_property [lindex $points 0] pin]
            set clock_pin [[$source instance] find_pin CLK]
            set launch ""
            if {$clock_pin ne "NULL" && $clock_pin ne ""} { set launch [clock_pin_arrival $clock_pin $corner] }
            if {$launch eq ""} {
                puts "FAIL $bus $corner: no clock arrival at the source register of $pin"
                incr failures
                continue
            }
            set arrival [get_property [lindex $points end] arrival]
            lappend arrivals $arrival
            set worst_delay [expr {max($worst_delay, $arrival - $launch)}]
        }
        if {[llength $arrivals] != 5} continue
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set ok [expr {$spread <= $spread_limit && $worst_delay <= $delay_limit}]
        if {!$ok} { incr failures }
        puts [format "%-30s %-5s %5d %10.3f %10.3f %10s" $bus $corner 5 $spread $worst_delay [expr {$ok ? "PASS" : "FAIL"}]]
    }
}
if {$failures} {
    puts "FAIL gray_bus_report: $failures bus and corner pairs"
    exit 1
}
puts "PASS gray_bus_report: spread within $spread_limit ns and delay within $delay_limit ns on all eight buses at both corners"
