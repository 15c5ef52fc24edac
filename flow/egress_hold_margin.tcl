# Extra hold margin below the egress head gate

# Give the registers below the head gate 6 ps more hold uncertainty in the fast-corner hold ECO alone. Their clock
# branch spans the whole west edge, and the sign-off's extraction reads it 3.5 to 4.4 ps later than the layout
# tool's own, which left their store-to-output paths at 2.3 ps (run r25).
set block [ord::get_db_block]
set gate [$block findInst u_egress.u_head_gate.u_cell]
if {$gate eq "NULL"} {
    error "egress_hold_margin: no head gate"
}

# Collect the clock pins below the gate through the buffers of its branch.
set pins {}
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
            } else {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    set nets $next
}
set_clock_uncertainty -hold [expr {8 + 6}] $pins
puts "egress_hold_margin: [llength $pins] clock pins below the head gate take 14 ps of hold uncertainty"
