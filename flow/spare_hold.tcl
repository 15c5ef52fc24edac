# Spare cells held in place

set block [ord::get_db_block]

# Fix each spare cell on the site that legalization gave it. Left PLACED, the legalization after the hold repair
# of global routing pushed two gates of gather control 01 13 to 15 um out of their cluster (run r25).
set held 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![$inst isPlaced]} {
        error "spare_hold: [$inst getName] is not placed"
    }
    $inst setPlacementStatus FIRM
    incr held
}
if {!$held} {
    error "spare_hold: no spare cells"
}
puts "spare_hold: $held spare cells held FIRM"
