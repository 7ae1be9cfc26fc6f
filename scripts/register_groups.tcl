# Setup slack of every register group at the slow corner in func mode, from a final database and sign-off's
# extraction of it. A group is a register's name without its bit index and the synthesis suffix; for each group within
# GROUP_WINDOW ns (default 0.3) of the limit the worst path gives its slack, its depth in cells (the cells on its
# data path between the launching and the capturing register), the part of its delay in wires and its startpoint.
# Output: one tab-separated line per group, "group endpoints slack cells wire startpoint", worst first, then a line
# "groups N endpoints M". scripts/register_groups.py adds the latency targets and writes the table.
#   STAGE_DB=6_final.odb STAGE_PARASITICS=<sign-off parasitics folder> FLOW_DIR=<any> openroad -exit -no_init scripts/register_groups.tcl
source [file join [file dirname [info script]] signoff_timing.tcl]
set window [expr {[info exists ::env(GROUP_WINDOW)] ? $::env(GROUP_WINDOW) : 0.3}]

proc group_of {name} {
    # the instance of a register pin or a port; bit indices and Yosys's register suffix go
    regsub {/[^/]*$} $name {} name
    regsub {\$_[A-Z0-9_]+_?$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\\} $name {} name
    return $name
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
set groups {}
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set group [group_of $endpoint]
    # a register that synthesis left without a name is known by the net on its output
    if {[regexp {^_[0-9]+_$} $group]} {
        set outputs [get_pins -quiet $group/Q]
        if {[llength $outputs]} { set group "[group_of [get_full_name [get_nets -of_objects $outputs]]/Q] (unnamed register $group)" }
    }
    set slack [get_property $path slack]
    # points alternate input and output pins of each stage after the launch register's clock pin and output
    set instances {}
    set wire 0.0
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
        set name [get_full_name $pin]
        # a port has no instance
        if {![regsub {/[^/]*$} $name {} instance]} continue
        dict set instances $instance 1
    }
    # neither the launching nor the capturing register counts
    set cells [dict size $instances]
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[string first / [get_full_name $end]] >= 0} { incr cells -1 }
    }
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $slack $cells $wire [get_full_name [get_property $path startpoint]]]
    }
    dict set groups $group [lreplace [dict get $groups $group] 0 0 [expr {[lindex [dict get $groups $group] 0] + 1}]]
}
set endpoints 0
dict for {group row} $groups {
    lassign $row count slack cells wire start
    incr endpoints $count
    puts [format "%s\t%d\t%.3f\t%d\t%.3f\t%s" $group $count $slack $cells $wire $start]
}
puts "groups [dict size $groups] endpoints $endpoints"
