source [file join [file dirname [info script]] views_load.tcl]
set project_root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set work_dir $::env(VIEWS_WORK)
set tag ${mode}_$corner_names($corner)

# the project's constraints, read as sign-off reads them
load_views $corner
read_view_parasitics $corner
set ::clock_tree_built 1
source $project_root/constraints/$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
analysis_settings
# the first read gave at_mean_arrival its delays, and the loads set after it reach the timer only with a second one
read_view_parasitics $corner
write_slacks $work_dir/$tag.project.txt

# clock arrival at a register pin, relative to the clock's rising edge, in ns
proc clock_arrival {pin_name clock_name side} {
    set pin [get_pins $pin_name]
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        if {$clock ne $clock_name} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
        }
    }
    $paths finish
    if {$arrival eq ""} {
        error "no $side arrival of $clock_name at $pin_name"
    }
    return $arrival
}

# plain SDC
# write_sdc gives every constraint as the timer holds it. A port delay against a reference pin becomes a plain delay
# against the clock, with the reference pin's arrival added to an input delay and taken from an output delay.
set written $work_dir/$tag.written.sdc
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set text [string map [list "\\\n" ""] [read $stream]]
close $stream
set plain $views_dir/${design}_$tag.sdc
set stream [open $plain w]
puts $stream "# written by flow/views_sdc.tcl from constraints/$mode.sdc, for $corner_names($corner) only"
puts $stream "# port delays count from a register's clock arrival (late for -max, early for -min), which differs by corner,"
puts $stream "# so each mode has one file per corner"
# the project's constraints are in the kit's units, and a reader with other library units gets a warning here
puts $stream "set_units -time ns -capacitance pF -resistance kOhm"
set replaced 0
foreach line [split $text "\n"] {
    regsub -all {\s+} [string trim $line] " " line
    if {[regexp {^#} $line] || [string trim $line] eq ""} continue
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports .*\])$} \
              $line -> command delay options reference ports]} {
        if {[string match *-reference_pin* $line]} {
            error "plain SDC: unexpected form of $line"
        }
        puts $stream $line
        continue
    }
    if {[string match *-clock_fall* $options] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
        error "plain SDC: unexpected clock in $line"
    }
    set sides {}
    foreach side {max min} {
        if {[regexp "(^| )-${side}( |\$)" $options]} { lappend sides $side }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    regsub -all { -(max|min)} $options "" options
    foreach side $sides {
        set arrival [clock_arrival $reference $clock $side]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        puts $stream [format "%s %.6f %s -%s %s" $command $value $options $side $ports]
        incr replaced
    }
}
close $stream
puts "plain SDC $plain: $replaced port delays with the reference arrival written in"

# insertion delay of each clock at its registers, the midpoint of early and late arrival
if {$mode in {func shift}} {
    set stream [open $work_dir/$tag.clocks.txt w]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach kind {registers macros} {
            set arrivals {}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                set macro [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
                if {$macro != ($kind eq "macros")} continue
                set name [get_full_name $pin]
                if {[catch { lappend arrivals [expr {([clock_arrival $name $clock min] + [clock_arrival $name $clock max]) / 2}] }]} continue
            }
            if {![llength $arrivals]} continue
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $stream [format "clock %s %s %d min %.4f mean %.4f max %.4f" $clock $kind [llength $arrivals] \
                [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
        }
    }
    close $stream
}
