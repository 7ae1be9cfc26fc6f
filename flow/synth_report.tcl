source [file join [file dirname [info script]] settings.tcl]
read_db $flow_dir/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set logic_cells 0
set logic_area 0.0
set buffers 0
set ties 0
set flops 0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* $name]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $name]} {
        incr ties
    } else {
        incr logic_cells
        set logic_area [expr {$logic_area + $area}]
        if {[string match sg13g2_df* $name]} { incr flops }
    }
}

set report [open $flow_dir/reports/1_synth_cells.rpt w]
puts $report [format "logic cells, buffers and ties aside  %8d" $logic_cells]
puts $report [format "logic cell area                      %8.0f um2" $logic_area]
puts $report [format "flops                                %8d" $flops]
puts $report [format "buffers left by abc                  %8d" $buffers]
puts $report [format "tie cells                            %8d" $ties]
puts $report [format "macros                               %8d (%.0f um2)" $macros $macro_area]
close $report
