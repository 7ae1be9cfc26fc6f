source [file join [file dirname [info script]] settings.tcl]
read_db $flow_dir/5_8_eco_skew.odb
set block [ord::get_db_block]

# fill
# plain fill cells only, because the decap cells can break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# figures
set dbu [$block getDbUnitsPerMicron]
set cells 0
set fill 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        incr fill
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $flow_dir/reports/6_final.rpt w]
puts $report [format "cells %d (fill %d aside), cell area %.0f um2, macro area %.0f um2" $cells $fill $cell_area $macro_area]
puts $report [format "utilization %.1f%% of the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
