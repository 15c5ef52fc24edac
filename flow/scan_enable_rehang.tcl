# Scan enable leaves after the tree

# The tree builder moves each clock gate to its registers, up to 90 um from the scan enable branch that was
# chosen for it at global placement. Hang every branch load that now lies far from its buffer on the nearest
# branch buffer instead, so that repair does not string a long net across the die.
set block [ord::get_db_block]
set far_limit [ord::microns_to_dbu 20.0]

# Collect the leaf buffers of the scan enable tree with their places.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_0_* [$inst getName]]} {
        lappend leaves [list [$inst findITerm Y] {*}[$inst getLocation]]
    }
}
if {![llength $leaves]} {
    error "scan_enable_rehang: no leaf buffer of the scan enable tree"
}

# Move each far load to the nearest leaf buffer's net.
set moved 0
foreach leaf $leaves {
    lassign $leaf output x y
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= $far_limit} continue
        set best ""
        foreach other $leaves {
            set distance [expr {abs([lindex $other 1] - $load_x) + abs([lindex $other 2] - $load_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [lindex $other 0]
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [$best getNet]
        incr moved
        puts [format "scan_enable_rehang: %s moved to %s, %.1f um away" [[$iterm getInst] getName] \
            [[$best getInst] getName] [ord::dbu_to_microns $best_distance]]
    }
}
puts "scan_enable_rehang: $moved of the loads moved to a nearer branch"
