source [file join [file dirname [info script]] views_load.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set work_dir $::env(VIEWS_WORK)
set tag ${mode}_$corner_names($corner)

# the views alone
load_views $corner
read_sdc $views_dir/${design}_$tag.sdc
read_view_parasitics $corner
analysis_settings
write_slacks $work_dir/$tag.readback.txt

# every driver with a load carries parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded_unannotated {}
foreach name [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net in {{} NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} { lappend loaded_unannotated $name }
}
if {[llength $loaded_unannotated] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts "FAIL $tag parasitics: [llength $loaded_unannotated] loaded drivers unannotated, such as [lrange $loaded_unannotated 0 4]"
    puts [lindex [split $annotation "\n"] end-1]
    exit 1
}

# compare with the project's constraints
proc read_slacks {file} {
    set stream [open $file]
    set slacks {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^worst (setup|hold) (\S+)} $line -> side value]} {
            dict set slacks worst $side $value
        } elseif {[regexp {^port (\S+) setup (\S*) hold (\S*)} $line -> port setup hold]} {
            dict set slacks port $port setup $setup
            dict set slacks port $port hold $hold
        }
    }
    close $stream
    return $slacks
}
set project [read_slacks $work_dir/$tag.project.txt]
set readback [read_slacks $work_dir/$tag.readback.txt]

proc differs {a b} {
    if {$a eq $b} {
        return 0
    }
    if {[string is double -strict $a] && [string is double -strict $b]} {
        return [expr {abs($a - $b) > 0.001}]
    }
    return [expr {$a ne $b}]
}
set failures 0
foreach side {setup hold} {
    set a [dict get $project worst $side]
    set b [dict get $readback worst $side]
    if {[differs $a $b]} {
        puts "FAIL $tag worst $side: $b with the plain SDC, $a with the project's constraints"
        incr failures
    }
}
if {[dict keys [dict get $project port]] ne [dict keys [dict get $readback port]]} {
    puts "FAIL $tag: the ports differ"
    incr failures
} else {
    set ports 0
    dict for {port sides} [dict get $project port] {
        foreach side {setup hold} {
            set a [dict get $sides $side]
            set b [dict get $readback port $port $side]
            if {[differs $a $b]} {
                puts "FAIL $tag $port $side: $b with the plain SDC, $a with the project's constraints"
                incr failures
            }
        }
        if {[dict get $sides setup] ne "none"} {
            incr ports
        }
    }
}
if {$failures} {
    exit 1
}
puts [format "PASS %-28s worst setup %9.4f hold %7.4f ns as the project's constraints, %d timed ports within 1 ps" \
    $tag [dict get $readback worst setup] [dict get $readback worst hold] $ports]
