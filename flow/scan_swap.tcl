# Scan flop swap

source [file join [file dirname [info script]] scan_twin.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin under the same name, test inputs on scan_en until the stitch.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach pin {CLK D QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped for their scan twins"

# Stop on any flop that has no scan twin.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
