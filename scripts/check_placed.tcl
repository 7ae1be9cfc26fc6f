if {![info exists ::env(PLACED_DB)] || ![file exists $::env(PLACED_DB)]} {
    puts "FAIL database: set PLACED_DB to a placed database"
    exit 1
}
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) [file dirname $::env(PLACED_DB)] }
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# targets from the floorplan and scan sections of the specification
set target(utilization) 0.56
set target(utilization_ceiling) 0.68
set target(aspect_ratio) 1.4
set target(halo) 20.0
set target(row_gap) 20.0
set target(channel) 140.0
set target(chains) 8
set target(signal_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set target(supply_pin_layer) TopMetal1
set target(chip_layer) TopMetal2
set target(grid) 5
set target(track_x) 480
set target(track_y) 420

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# flow settings against the targets
verdict settings [expr {$target_utilization == $target(utilization) && $aspect_ratio == $target(aspect_ratio) \
    && $macro_halo >= $target(halo) && $histogram_gap >= $target(row_gap) && $histogram_channel >= $target(channel) \
    && $scan_chains == $target(chains) && $signal_layers eq "Metal2-Metal5"}] \
    "utilization $target_utilization, aspect $aspect_ratio, halo $macro_halo, gap $histogram_gap, channel $histogram_channel, chains $scan_chains, signals $signal_layers"

# outline and utilization
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict aspect_ratio [expr {abs($ratio - $target(aspect_ratio)) <= 0.01}] [format "core %.2f x %.2f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    # filler cells of a finished layout hold no logic
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$utilization <= $target(utilization_ceiling)}] \
    [format "%.1f%% of the core (outline set at %.0f%%, ceiling %.0f%% after repair)" [expr {100 * $utilization}] \
    [expr {100 * $target(utilization)}] [expr {100 * $target(utilization_ceiling)}]]

# macros inside the core, on grid, apart
set histograms {}
set spectra {}
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
        lappend problems "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $target(grid) || $y % $target(grid)} { lappend problems "$name off the manufacturing grid" }
    if {[$box xMin] % $target(track_x) || [$box yMin] % $target(track_y)} { lappend problems "$name off the track grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    switch [[$inst getMaster] getName] \
        $histogram_master { lappend histograms $inst } \
        $spectrum_master { lappend spectra $inst }
}
verdict macros_legal [expr {![llength $problems] && [llength $macros] == 6}] \
    [expr {[llength $problems] ? [join [lsort -unique $problems] ", "] : "[llength $macros] macros inside the core, on grid and on track, no overlap"}]

# histogram stack
set problems {}
if {[llength $histograms] != 4} {
    lappend problems "[llength $histograms] histogram macros"
} else {
    set by_y [lsort -integer -index 1 [lmap inst $histograms { list $inst [[$inst getBBox] yMin] [[$inst getBBox] xMin] }]]
    set lower [lsort -integer -index 2 [lrange $by_y 0 1]]
    set upper [lsort -integer -index 2 [lrange $by_y 2 3]]
    foreach item $lower {
        set inst [lindex $item 0]
        if {[$inst getOrient] ne "MX"} { lappend problems "[$inst getName] in the lower row is [$inst getOrient], not MX" }
        if {[lindex $item 1] != $core_y0} { lappend problems "[$inst getName] not on the south core edge" }
    }
    foreach item $upper {
        set inst [lindex $item 0]
        if {[$inst getOrient] ne "R0"} { lappend problems "[$inst getName] in the upper row is [$inst getOrient], not R0" }
    }
    foreach row [list $lower $upper] {
        set left [[lindex $row 0 0] getBBox]
        set right [[lindex $row 1 0] getBBox]
        if {[$left yMin] != [$right yMin]} { lappend problems "row not aligned" }
        set gap [um [expr {[$right xMin] - [$left xMax]}]]
        if {$gap < $target(row_gap)} { lappend problems [format "gap %.2f um within a row" $gap] }
        set west [um [expr {[$left xMin] - $core_x0}]]
        set east [um [expr {$core_x1 - [$right xMax]}]]
        if {abs($west - $east) > 1.0} { lappend problems [format "row off centre (%.2f west, %.2f east)" $west $east] }
    }
    set channel [um [expr {[[[lindex $upper 0 0] getBBox] yMin] - [[[lindex $lower 0 0] getBBox] yMax]}]]
    if {$channel < $target(channel)} { lappend problems [format "channel %.2f um" $channel] }
}
verdict histogram_stack [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : [format "two rows facing each other, channel %.2f um" $channel]}]

# spectrum pair
set problems {}
if {[llength $spectra] != 2} {
    lappend problems "[llength $spectra] spectrum macros"
} else {
    set pair [lsort -integer -index 1 [lmap inst $spectra { list $inst [[$inst getBBox] xMin] }]]
    foreach item $pair {
        set inst [lindex $item 0]
        if {[$inst getOrient] ne "R0"} { lappend problems "[$inst getName] is [$inst getOrient], pins not facing south" }
        if {$core_y1 - [[$inst getBBox] yMax] > $target(track_y)} { lappend problems "[$inst getName] not on the north core edge" }
    }
    if {$core_x1 - [[[lindex $pair 1 0] getBBox] xMax] > $target(track_x)} { lappend problems "pair not on the east core edge" }
}
verdict spectrum_pair [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "north-east corner, pins facing south"}]

# halos
set halo [expr {int($target(halo) * $dbu) - 1}]
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] \
            && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend intruders [$inst getName]
        }
    }
}
verdict halos [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells within $target(halo) um of a macro, first [lindex $intruders 0]" : "no cell within $target(halo) um of a macro"}]

# placement legality
set unplaced 0
foreach inst $cells { if {![$inst isPlaced]} { incr unplaced } }
set legal [expr {![catch {check_placement} message]}]
verdict placement [expr {$legal && !$unplaced}] [expr {$legal ? "$unplaced unplaced, check_placement clean" : $message}]

# pin sides
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
        }
    }
    return [lsort -unique $sides]
}
proc pin_position {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set misplaced {}
set lane_y {}
set spectrum_west [expr {[llength $spectra] ? min([[[lindex $spectra 0] getBBox] xMin], [[[lindex $spectra end] getBBox] xMin]) : $core_x1}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        lane_* { set side west }
        out_data* - out_valid - rf_gain_code* { set side east }
        scan_* { set side south }
        default { set side north }
    }
    if {[pin_side $bterm] ne $side} { lappend misplaced "$name on [pin_side $bterm], not $side"; continue }
    lassign [pin_position $bterm] x y
    if {$side eq "north" && $x >= $spectrum_west} { lappend misplaced "$name not west of the spectrum pair" }
    if {[regexp {^lane_[a-z_]+?(\d)} $name -> lane]} { dict lappend lane_y $lane $y }
}
for {set lane 1} {$lane < 4} {incr lane} {
    if {[dict exists $lane_y $lane] && [dict exists $lane_y [expr {$lane - 1}]] \
        && [tcl::mathfunc::min {*}[dict get $lane_y $lane]] <= [tcl::mathfunc::max {*}[dict get $lane_y [expr {$lane - 1}]]]} {
        lappend misplaced "lane $lane pins not north of lane [expr {$lane - 1}]"
    }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "[llength [$block getBTerms]] ports on their edges, lanes in order"}]

# layers
set problems {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne $target(supply_pin_layer)} { lappend problems "[$bterm getName] pin on $layer" }
            if {!$supply && $layer ni $target(signal_layers)} { lappend problems "[$bterm getName] pin on $layer" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $target(chip_layer)} { lappend problems "[$net getName] on $target(chip_layer)" }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} { lappend problems "$name has no block pin" }
}
verdict layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lsort -unique [lrange $problems 0 4]] ", "] : "signal pins on Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2"}]

# scan chains
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [$net getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_mux2_2"} { return [$inst getName] }
        set next [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
        if {$next eq "NULL"} { return [$inst getName] }
        set net [$next getNet]
    }
    return unknown
}
set scan_flops 0
foreach inst $cells { if {[[$inst getMaster] getName] in $scan_flop_masters} { incr scan_flops } }
set plain_flops 0
foreach inst $cells { if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr plain_flops } }
# the port that a net comes from through buffers, as repair and the port buffers leave it
proc buffered_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# the next chain element is found through any buffers that repair put on the scan net.
proc chain_next {net} {
    global lockup_master
    set queue [list $net]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { return [list flop $inst] }
            if {$master eq $lockup_master && $pin eq "D"} { return [list latch $inst] }
            if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && [$iterm isInputSignal]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return {none NULL}
}
set problems {}
# a synchronizer's first stage takes its data from a port or another domain
proc first_stage {inst domain} {
    set data [[$inst findITerm D] getNet]
    set driver [expr {$data eq "NULL" ? "NULL" : [net_driver $data]}]
    set from_port [expr {$data ne "NULL" && [llength [$data getBTerms]]}]
    set from_other [expr {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL" \
        && [clock_source [[[$driver getInst] findITerm CLK] getNet]] ne $domain}]
    expr {$from_port || $from_other || [string match *stage1* [$inst getName]]}
}

set seen 0
set chains 0
set lockups 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domain ""
    set last NULL
    set length 0
    set ended 0
    while {$length <= $scan_flops} {
        lassign [chain_next $net] kind next
        if {$kind eq "port"} {
            set ended [expr {[$next getName] eq "scan_out\[$chain\]"}]
            break
        }
        if {$kind eq "none"} break
        if {$kind eq "latch"} {
            if {$last ne "NULL" && [first_stage $last $domain]} {
                lappend problems "chain $chain has a lockup latch after the synchronizer stage [$last getName]"
            }
            incr lockups
            set domain ""
            set net [[$next findITerm Q] getNet]
            continue
        }
        set here [clock_source [[$next findITerm CLK] getNet]]
        if {$domain ne "" && $here ne $domain} { lappend problems "chain $chain changes domain at [$next getName] without a lockup latch" }
        if {[buffered_port [[$next findITerm SCE] getNet]] ne "scan_en"} { lappend problems "[$next getName] scan enable not on scan_en" }
        set domain $here
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} { lappend problems "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "NULL" && [first_stage $last $domain]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    incr seen $length
    incr chains
}
if {$seen != $scan_flops} { lappend problems "$seen of $scan_flops scan flops on chains" }
if {$plain_flops} { lappend problems "$plain_flops flops not replaced" }
if {$chains != $target(chains)} { lappend problems "$chains chains" }
verdict scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$chains chains, $scan_flops flops, $lockups lockup latches"}]

if {$failures} {
    puts "FAIL check_placed: $failures of the checks failed"
    exit 1
}
puts "PASS check_placed"
