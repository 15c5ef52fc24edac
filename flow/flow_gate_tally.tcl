# Flow gate tally

# A level's own rows in the pending list begin with its name and -flow/ (pzu-flow/ for the base revision).
lassign $argv items_file pending_file level
set prefix $level-flow/

# results of the sessions
set handle [open $items_file]
set items {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^flow gate item: (\S+) (pass|fail) (.*)$} $line -> name result figure]} {
        lappend items [list $name $result $figure]
    }
}
close $handle

# Take the project's own rows from the pending list; a missing list holds none.
set rows {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match $prefix* $key]} {
            dict set rows [string range $key [string length $prefix] end] 0
        }
    }
    close $handle
}

# Judge each item, with a failing one on the pending list reported only.
set passed 0
set failed 0
set pending 0
foreach entry $items {
    lassign $entry name result figure
    set row ""
    foreach pattern [dict keys $rows] {
        if {[string match $pattern $name]} {
            set row $pattern
        }
    }
    if {$result eq "pass"} {
        puts [format "flow gate: pass     %-26s %s" $name $figure]
        incr passed
        continue
    }
    if {$row ne ""} {
        puts [format "flow gate: pending  %-26s %s (%s%s)" $name $figure $prefix $row]
        dict incr rows $row
        incr pending
        continue
    }
    puts [format "flow gate: FAIL     %-26s %s" $name $figure]
    incr failed
}

# A pending row must cover an item that still fails.
dict for {pattern count} $rows {
    if {$count == 0} {
        puts "flow gate: FAIL     pending row $prefix$pattern covers no failing item, remove the row"
        incr failed
    }
}

# An empty run is a failure too.
if {![llength $items]} {
    puts "flow gate: FAIL     no results in $items_file"
    incr failed
}

if {$pending} {
    puts "flow gate: $pending pending"
}
puts "flow gate: $passed passed, $failed failed"
exit [expr {$failed > 0}]
