# Router violations on the routed database

# The detailed router can leave a violation or two at a cell pin that it cannot reach in the end (an end-of-line
# keep-out at a register's pin on M2 in run r35). Each cell that the router's report names is moved two sites east,
# and the nets that change are routed again. The report of what is left is written to ECO_DRC_REPORT; with no
# violation in the router's report, that report is copied and the database is left unwritten.
set platform $::env(PLATFORM_DIR)

# cells that the router's report names
set stream [open $::env(ROUTE_DRC_REPORT)]
set names {}
foreach line [split [read $stream] \n] {
    foreach word [regexp -all -inline {inst:\S+} $line] {
        set name [string map {\\ {}} [string range $word 5 end]]
        if {$name ni $names} {
            lappend names $name
        }
    }
}
close $stream
if {![llength $names]} {
    file copy -force $::env(ROUTE_DRC_REPORT) $::env(ECO_DRC_REPORT)
    puts "eco_drc: no cell in $::env(ROUTE_DRC_REPORT)"
    exit
}

# libraries of the slow corner
define_corners slow
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Move each named cell two sites east and route its nets again.
follow_edits
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_drc: no cell $name"
    }
    if {[$inst isFixed]} {
        error "eco_drc: $name is fixed"
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site}] $y
    $inst setPlacementStatus PLACED
    puts "eco_drc: $name moved two sites east"
}
set result [follow_edits -detailed -route_args [list -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(ECO_DRC_REPORT)] -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
puts "eco_drc: routed, $result"
if {[dict get $result violations] != 0} {
    error "eco_drc: [dict get $result violations] routing violations after the ECO"
}
write_db $::env(ECO_DB)
