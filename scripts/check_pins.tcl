set pin_reference_library 1
source [file join [file dirname [info script]] pin_reference.tcl]
set reference_file [file normalize [file join [file dirname [info script]] .. doc release_1_2_pins.txt]]

proc fail {reason} {
    puts "FAIL pins: $reason"
    exit 1
}

# group the lines by pin, keeping units and die apart
proc parse {lines source} {
    set entries [dict create]
    foreach line $lines {
        if {[regexp {^(units) (\d+)$} $line -> key value]
            || [regexp {^(die) (-?\d+ -?\d+ -?\d+ -?\d+)$} $line -> key value]} {
            dict lappend entries $key $value
        } elseif {[regexp {^pin (\S+) (INPUT|OUTPUT|INOUT|FEEDTHRU) (\S+ -?\d+ -?\d+ -?\d+ -?\d+)$} $line -> name direction shape]} {
            dict lappend entries "pin $name" "$direction $shape"
        } else {
            fail "unparsed line in $source: $line"
        }
    }
    foreach key {units die} {
        if {![dict exists $entries $key]} { fail "no $key line in $source" }
    }
    if {[dict size $entries] < 3} { fail "no pins in $source" }
    return $entries
}

# reference list
if {![file readable $reference_file]} { fail "cannot read $reference_file" }
set handle [open $reference_file]
set reference_lines {}
foreach line [split [string trimright [read $handle]] \n] {
    if {![string match "#*" $line]} { lappend reference_lines $line }
}
close $handle
set reference [parse $reference_lines $reference_file]

# list of the database under test
if {![info exists ::env(PIN_DB)] || ![file readable $::env(PIN_DB)]} { fail "set PIN_DB to a readable database" }
if {[catch {read_db $::env(PIN_DB)} message]} { fail "cannot read $::env(PIN_DB): $message" }
if {[catch {ord::get_db_block} block] || $block eq "NULL"} { fail "no block in $::env(PIN_DB)" }
set actual [parse [pin_lines $block] $::env(PIN_DB)]

set differences 0
foreach key [lsort -dictionary [dict keys $reference]] {
    set expected [lsort -dictionary [dict get $reference $key]]
    if {![dict exists $actual $key]} {
        puts "missing $key: [join $expected {, }]"
        incr differences
    } elseif {[set found [lsort -dictionary [dict get $actual $key]]] ne $expected} {
        puts "changed $key: release 1.2 has [join $expected {, }], this database has [join $found {, }]"
        incr differences
    }
}
foreach key [lsort -dictionary [dict keys $actual]] {
    if {![dict exists $reference $key]} {
        puts "extra $key: [join [dict get $actual $key] {, }]"
        incr differences
    }
}

set pins [expr {[dict size $reference] - 2}]
if {$differences == 1} { fail "1 difference from release 1.2's $pins pins and die" }
if {$differences > 1} { fail "$differences differences from release 1.2's $pins pins and die" }
puts "PASS pins: $pins pins and the die equal release 1.2's"
