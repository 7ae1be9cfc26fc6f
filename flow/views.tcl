source [file join [file dirname [info script]] settings.tcl]
if {![info exists ::env(VIEW_STEP)]} {
    puts "FAIL views: set VIEW_STEP to abstract, check, slow, typ or fast"
    exit 1
}
set step $::env(VIEW_STEP)
set views_dir $::env(VIEWS_DIR)
set views_work $::env(VIEWS_WORK)
set final_db $flow_dir/6_final.odb
set design polonaise_agc
file mkdir $views_dir $views_work

# corners
set corner_names(slow) slow_1p08V_125C
set corner_names(typ) typ_1p20V_25C
set corner_names(fast) fast_1p32V_m40C
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach sram $srams {
    lappend corner_libs(typ) $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}

# abstract and netlists
if {$step eq "abstract"} {
    read_db $final_db
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/$design.pg.v

    # pin sides for the manual
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set stream [open $views_work/pins.txt w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
                set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
                puts $stream [format "%s %s %s %s %.2f %.2f" [$bterm getName] [$bterm getIoType] \
                    [[$box getTechLayer] getName] $side [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
    close $stream
    exit
}

# check
# each Liberty view is read back in a session of its own, and the fast clock-to-output must come out below the
# slow one, because a view written with several corners loaded carries the slow figure at every corner.
if {$step eq "check"} {
    set failures 0
    foreach corner {slow typ fast} {
        set file $views_dir/${design}_$corner_names($corner).lib
        if {![file exists $file]} {
            puts "FAIL views: $file is missing"
            incr failures
            continue
        }
        set probe $flow_dir/logs/views_read_$corner.tcl
        set stream [open $probe w]
        puts $stream "read_liberty $file"
        puts $stream "if {\[llength \[get_lib_cells */$design\]\] != 1} { exit 1 }"
        close $stream
        if {[catch {exec openroad -exit -no_init $probe 2>@1} log]} {
            puts "FAIL views: $file does not read\n$log"
            incr failures
            continue
        }

        # clock-to-output at the lightest load, worst arc
        set stream [open $file]
        set worst ""
        set edge_arc 0
        set delay_table 0
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*timing\s*\(} $line]} {
                set edge_arc 0
            } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $line]} {
                set edge_arc 1
            } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
                set delay_table $edge_arc
            } elseif {$delay_table && [regexp {values\s*\(\s*"\s*([-+0-9.eE]+)} $line -> value]} {
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
                set delay_table 0
            }
        }
        close $stream
        if {$worst eq ""} {
            puts "FAIL views: $file has no clock-to-output arc"
            incr failures
            continue
        }
        set clock_to_output($corner) $worst
        puts [format "%-6s %s reads, clock-to-output up to %.3f" $corner [file tail $file] $worst]
    }
    foreach {faster slower} {fast typ typ slow fast slow} {
        if {[info exists clock_to_output($faster)] && [info exists clock_to_output($slower)]
            && $clock_to_output($faster) >= $clock_to_output($slower)} {
            puts "FAIL views: $faster clock-to-output $clock_to_output($faster) is not below $slower $clock_to_output($slower)"
            incr failures
        }
    }
    if {$failures} {
        exit 1
    }
    puts "PASS views"
    exit
}

# timing view of one corner
if {![info exists corner_names($step)]} {
    puts "FAIL views: VIEW_STEP must be abstract, check or one of [array names corner_names]"
    exit 1
}
set corner $step
define_corners $corner
foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
}
read_db $final_db
source $platform_dir/setRC.tcl

# parasitics of the sign-off extraction, copied into the views once it was found to belong to this database
set spef $views_dir/${design}_$corner_names($corner).spef
read_spef -corner $corner $spef

# constraints
# set_driving_cell is left out, because write_timing_model would add the clock port's driver to every arc.
set stream [open $func_sdc]
set text [read $stream]
close $stream
set kept {}
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend kept $line
    }
}
set views_sdc $flow_dir/logs/views_$corner.sdc
set stream [open $views_sdc w]
puts $stream [join $kept "\n"]
close $stream
set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]
# loads set after the first read reach the timer only with a second one
read_spef -corner $corner $spef

set liberty $views_dir/${design}_$corner_names($corner).lib
write_timing_model -library_name ${design}_$corner_names($corner) -cell_name $design $liberty.tmp

# the mode goes into the file, because the shift and capture timing are not in it
set stream [open $liberty.tmp]
set text [read $stream]
close $stream
set stream [open $liberty w]
puts $stream "/* $design at $corner_names($corner), functional mode: constraints/func.sdc with scan_mode and scan_en low */"
puts -nonewline $stream $text
close $stream
file delete $liberty.tmp
